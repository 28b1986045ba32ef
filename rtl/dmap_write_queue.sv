module dmap_write_queue #(
  parameter int DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         push,
  input  logic [119:0] push_word,
  input  logic [7:0]   push_address,
  input  logic [1:0]   push_buffer,

  input  logic         pop,
  output logic         head_valid,
  output logic [119:0] head_word,
  output logic [7:0]   head_address,
  output logic [1:0]   head_buffer,
  output logic [3:0]   buffer_held
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0][129:0] entry;
  logic [POINTER_W-1:0]    write_pointer;
  logic [POINTER_W-1:0]    read_pointer;

  // pointers

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // entries, each clocked only when it is loaded

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         load;
    logic         entry_clk;
    logic [129:0] stored;

    assign load = push && write_pointer == POINTER_W'(e);

    dmap_clock_gate u_cg_entry (
      .clk     (clk),
      .en      (load),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {push_word, push_address, push_buffer};
    end

    assign entry[e] = stored;

    // a push into the entry that leaves in the same cycle keeps it valid
    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[e] <= 1'b0;
      end else if (load) begin
        entry_valid[e] <= 1'b1;
      end else if (pop && read_pointer == POINTER_W'(e)) begin
        entry_valid[e] <= 1'b0;
      end
    end
  end

  // head and buffers with words still to write

  assign head_valid = entry_valid[read_pointer];
  assign {head_word, head_address, head_buffer} = entry[read_pointer];

  always_comb begin
    buffer_held = 4'd0;
    for (int e = 0; e < DEPTH; e++) begin
      if (entry_valid[e]) begin
        buffer_held[entry[e][1:0]] = 1'b1;
      end
    end
  end

endmodule
