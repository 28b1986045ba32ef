module dmap_stats (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_early,
  input  logic              scan_en,

  input  logic              hd_valid,
  output logic              hd_ready,
  input  logic [31:0]       hd_data,
  input  logic              hd_last,
  input  logic [3:0]        hd_tag,

  input  logic [7:0]        buf_state,
  input  logic [15:0]       buf_tag,
  input  logic [3:0][13:0]  buf_count,
  input  logic [3:0][5:0]   buf_hdr_count,
  input  logic [3:0]        buf_short,
  input  logic [3:0]        buf_parity,
  output logic              start_count,
  output logic [1:0]        start_buf,
  output logic              rd_req,
  output logic [1:0]        rd_buf,
  output logic [7:0]        rd_addr,
  input  logic [127:0]      rd_data,

  input  logic              upd_mem_req,
  input  logic [1:0]        upd_mem_buf,
  input  logic [7:0]        upd_mem_addr,
  output logic              upd_mem_grant,

  input  logic              upd_rd_req,
  input  logic [1:0]        upd_rd_bank,
  input  logic [5:0]        upd_rd_addr,
  output logic [63:0]       upd_rd_data,
  input  logic              upd_clr,
  input  logic              upd_clr_pair,
  input  logic [5:0]        upd_clr_addr,

  input  logic              cnt_rd_req,
  input  logic [1:0]        cnt_rd_bank,
  input  logic [5:0]        cnt_rd_entry,
  output logic              cnt_rd_ack,
  output logic [63:0]       cnt_rd_data,

  output logic              rec_done,
  output logic              rec_pair,
  output logic [1:0]        rec_buf,
  output logic [5:0]        rec_headers,
  output logic [15:0]       layer_seen,
  output logic [15:0]       layer_mixed,
  output logic [15:0]       layer_car,
  output logic [15:0][11:0] layer_factor,
  output logic [15:0][6:0]  layer_limit,
  input  logic              upd_busy,
  input  logic              upd_pair,

  output logic [15:0]       fb_unmatched_count,
  output logic [15:0]       fb_overrun_count,
  output logic              sweep_busy
);

  localparam logic [1:0] CLOSED = 2'd2;
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] COUNT = 2'd1;
  localparam logic [1:0] FINISH = 2'd2;

  // counter sweep after reset

  logic [5:0] sweep_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_busy <= 1'b1;
      sweep_address <= 6'd0;
    end else if (sweep_busy) begin
      sweep_address <= sweep_address + 6'd1;
      if (sweep_address == 6'd63) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // feedback capture at the port

  logic        capture_valid;
  logic [31:0] capture_data;
  logic        capture_last;
  logic [3:0]  capture_tag;
  logic        capture_next;
  logic        take;

  always_ff @(posedge clk) begin
    if (hd_ready) begin
      capture_data <= hd_data;
      capture_last <= hd_last;
      capture_tag <= hd_tag;
    end
  end

  // hd_ready is only high while the capture register is empty
  assign capture_next = hd_ready ? hd_valid : (capture_valid & ~take);

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= capture_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      hd_ready <= 1'b0;
    end else begin
      hd_ready <= ~capture_next & ~(sweep_busy & (sweep_address != 6'd63));
    end
  end

  // record under count

  // state bits as written, not re-encoded by synthesis
  (* fsm_encoding = "none" *)
  logic [1:0]  mode;
  logic [3:0]  count_tag;
  logic        count_parity;
  logic        count_short;
  logic [5:0]  count_headers;
  logic [13:0] entry_index;
  logic [13:0] entries_left;
  logic        pending_valid;
  logic        pending_pair;
  logic [1:0]  pending_buf;
  logic [5:0]  pending_headers;

  logic        work_valid;
  logic        work_last;
  logic [5:0]  work_left;
  logic [31:0] work_data;

  logic [129:0] window;
  logic [7:0]   window_bits;
  logic [127:0] prefetch;
  logic         prefetch_valid;
  logic [7:0]   entry_address;
  logic         entry_inflight;

  logic [119:0] head_word;
  logic [119:0] next_word;
  logic [119:0] header_fields;
  logic         head_word_valid;
  logic         next_word_valid;
  logic [1:0]   header_slot;
  logic [5:0]   headers_popped;
  logic [5:0]   headers_fetched;
  logic [7:0]   header_address;
  logic         header_inflight;

  logic [1:0]   current_mod;
  logic [2:0]   bit_position;

  logic        read_valid;
  logic        write_valid;
  logic [1:0]  read_bank;
  logic [5:0]  read_address;
  logic [1:0]  read_bin;
  logic [1:0]  write_bank_index;
  logic [1:0]  write_bin;
  logic [3:0]  write_bank;
  logic [5:0]  write_address;
  logic [3:0]  write_lane;
  logic [15:0] write_select;
  logic        same_counter;
  logic        bypass_hit;
  logic [15:0] bypass_value;
  logic [15:0] counter_value;
  logic [15:0] counter_next;
  logic [3:0][63:0] bank_read_data;
  logic [255:0] bank_read_flat;

  // intake decision

  logic [1:0]  head_buffer;
  logic        head_match;
  logic        head_parity;
  logic [1:0]  pair_busy;
  logic        start;
  logic        drop;
  logic        advance;
  logic        work_done;
  logic        beat_free;
  logic        same_record;
  logic        other_record;
  logic [13:0] left_now;
  logic [13:0] take_available;
  logic        take_full;
  logic [5:0]  take_count;
  logic        take_short;
  logic        take_overrun;
  logic        finish_now;
  logic        finish_done;

  always_comb begin
    head_buffer = capture_tag[1:0];
    head_match = buf_state[2 * head_buffer +: 2] == CLOSED && buf_tag[4 * head_buffer +: 4] == capture_tag;
    head_parity = buf_parity[head_buffer];
    for (int p = 0; p < 2; p++) begin
      pair_busy[p] = (upd_busy && upd_pair == 1'(p)) || (pending_valid && pending_pair == 1'(p));
    end

    start = mode == IDLE && capture_valid && head_match && !pair_busy[head_parity] && !pending_valid;
    drop = mode == IDLE && capture_valid && !head_match;

    work_done = work_valid & advance & (work_left == 6'd1);
    beat_free = ~work_valid | work_done;
    same_record = mode == COUNT && capture_valid && beat_free && !(work_valid && work_last) && capture_tag == count_tag;
    other_record = mode == COUNT && capture_valid && beat_free && !(work_valid && work_last) && capture_tag != count_tag;
    take = start | drop | same_record;

    left_now = entries_left - 14'(advance);
    take_available = start ? buf_count[head_buffer] : left_now;
    take_full = take_available >= 14'd32;
    take_count = take_full ? 6'd32 : take_available[5:0];
    take_short = start ? buf_short[head_buffer] : count_short;
    take_overrun = (start | same_record) & ~take_full & ~take_short & (~capture_last | (take_available == 14'd0));

    finish_now = (work_done & work_last) | other_record | ((start | same_record) & (take_count == 6'd0) & capture_last);
    finish_done = mode == FINISH && headers_popped == count_headers && !read_valid && !write_valid;
  end

  assign start_count = start;
  assign start_buf = head_buffer;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= IDLE;
      work_valid <= 1'b0;
      pending_valid <= 1'b0;
      pending_pair <= 1'b0;
    end else begin
      if (finish_now) begin
        mode <= FINISH;
      end else if (start) begin
        mode <= COUNT;
      end else if (finish_done) begin
        mode <= IDLE;
      end

      if ((start | same_record) && take_count != 6'd0) begin
        work_valid <= 1'b1;
      end else if (work_done) begin
        work_valid <= 1'b0;
      end

      if (finish_done) begin
        pending_valid <= 1'b1;
        pending_pair <= count_parity;
      end else if (rec_done) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // a record of one pair may finish while the update engine works on the
  // other pair. it then waits here with its summary, and no record can start
  // meanwhile, because both pairs are busy.
  assign rec_done = pending_valid & ~upd_busy;
  assign rec_pair = pending_pair;
  assign rec_buf = pending_buf;
  assign rec_headers = pending_headers;

  // record ram reads, headers first

  logic        header_more;
  logic        header_ready;
  logic [39:0] next_header;
  logic        apply;
  logic        pop;
  logic        pop_word;
  logic        header_fetch;
  logic        entry_fetch;
  logic [1:0]  words_held;

  always_comb begin
    header_more = headers_popped != count_headers;
    header_ready = ~header_more | head_word_valid;
    next_header = head_word[40 * header_slot +: 40];
    advance = mode == COUNT && work_valid && window_bits >= 8'd3 && header_ready;
    apply = advance & header_more & (next_header[13:0] == entry_index);
    pop = apply | (mode == FINISH && header_more && head_word_valid);
    pop_word = pop & (header_slot == 2'd2);

    words_held = 2'(head_word_valid) + 2'(next_word_valid) + 2'(header_inflight);
    header_fetch = mode != IDLE && headers_fetched < count_headers && words_held < 2'd2;
    entry_fetch = mode == COUNT && !prefetch_valid && !entry_inflight && !header_fetch;
  end

  // the update engine reads sum slots in cycles that counting leaves free
  assign upd_mem_grant = upd_mem_req & ~header_fetch & ~entry_fetch;
  assign rd_req = header_fetch | entry_fetch | upd_mem_req;
  assign header_fields = {rd_data[123:84], rd_data[81:42], rd_data[39:0]};
  always_comb begin
    if (header_fetch) begin
      rd_buf = count_tag[1:0];
      rd_addr = header_address;
    end else if (entry_fetch) begin
      rd_buf = count_tag[1:0];
      rd_addr = entry_address;
    end else begin
      rd_buf = upd_mem_buf;
      rd_addr = upd_mem_addr;
    end
  end

  // entry window

  logic [7:0]   bits_after;
  logic [129:0] shifted;
  logic         refill;
  logic [129:0] window_next;

  always_comb begin
    bits_after = window_bits - (advance ? 8'd3 : 8'd0);
    shifted = advance ? (window >> 3) : window;
    refill = prefetch_valid & (bits_after < 8'd3);
    window_next = shifted;
    if (refill) begin
      case (bits_after[1:0])
        2'd0: window_next = {2'd0, prefetch};
        2'd1: window_next = {1'd0, prefetch, shifted[0]};
        default: window_next = {prefetch, shifted[1:0]};
      endcase
    end
  end

  // entry and counter address

  logic [3:0] entry_layer;
  logic [1:0] entry_mod;
  logic [2:0] entry_bit;
  logic       entry_agree;

  // read_address takes the entry's layer on every counting cycle, so its
  // top bits hold the current layer
  always_comb begin
    entry_layer = apply ? next_header[18:15] : read_address[5:2];
    entry_mod = apply ? next_header[20:19] : current_mod;
    entry_bit = apply ? 3'd0 : bit_position;
    entry_agree = work_data[0] == window[2];
  end

  // counting datapath

  logic count_enable;
  logic count_clk;

  assign count_enable = start | (mode != IDLE);

  dmap_clock_gate u_cg_count (
    .clk     (clk),
    .en      (count_enable),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      count_headers <= 6'd0;
    end else if (start) begin
      count_headers <= buf_hdr_count[head_buffer];
    end

    if (finish_done) begin
      pending_buf <= count_tag[1:0];
      pending_headers <= count_headers;
    end

    if (start) begin
      count_tag <= capture_tag;
      count_parity <= head_parity;
      count_short <= buf_short[head_buffer];
      entry_index <= 14'd0;
      entries_left <= buf_count[head_buffer];
    end else if (advance) begin
      entry_index <= entry_index + 14'd1;
      entries_left <= left_now;
    end

    if (take) begin
      work_left <= take_count;
      work_data <= capture_data;
      work_last <= capture_last;
    end else if (advance) begin
      work_left <= work_left - 6'd1;
      work_data <= work_data >> 1;
    end

    if (apply) begin
      current_mod <= next_header[20:19];
    end
    if (advance) begin
      bit_position <= (entry_bit == {entry_mod, 1'b1}) ? 3'd0 : entry_bit + 3'd1;
    end

    // window and prefetch
    if (rst || start) begin
      window_bits <= 8'd0;
      prefetch_valid <= 1'b0;
      entry_address <= 8'd0;
      entry_inflight <= 1'b0;
    end else begin
      window <= window_next;
      window_bits <= refill ? bits_after + 8'd128 : bits_after;
      entry_inflight <= entry_fetch;
      if (entry_fetch) begin
        entry_address <= entry_address + 8'd1;
      end
      if (entry_inflight) begin
        prefetch <= rd_data;
        prefetch_valid <= 1'b1;
      end else if (refill) begin
        prefetch_valid <= 1'b0;
      end
    end

    // header words
    if (rst || start) begin
      head_word_valid <= 1'b0;
      next_word_valid <= 1'b0;
      header_slot <= 2'd0;
      headers_popped <= 6'd0;
      headers_fetched <= 6'd0;
      header_address <= 8'd255;
      header_inflight <= 1'b0;
    end else begin
      header_inflight <= header_fetch;
      if (header_fetch) begin
        headers_fetched <= headers_fetched + 6'd3;
        header_address <= header_address - 8'd1;
      end
      if (pop) begin
        headers_popped <= headers_popped + 6'd1;
        header_slot <= pop_word ? 2'd0 : header_slot + 2'd1;
      end
      if (pop_word) begin
        if (next_word_valid) begin
          head_word <= next_word;
        end else if (header_inflight) begin
          head_word <= header_fields;
        end
        head_word_valid <= next_word_valid | header_inflight;
        next_word_valid <= 1'b0;
      end else if (header_inflight) begin
        if (head_word_valid) begin
          next_word <= header_fields;
          next_word_valid <= 1'b1;
        end else begin
          head_word <= header_fields;
          head_word_valid <= 1'b1;
        end
      end
    end
  end

  // counter read-modify-write

  // the entry in the read stage reads at the edge where the entry ahead of it
  // writes, so it gets the old word and takes the new count from the bypass
  assign same_counter = read_valid && write_valid && read_bank == write_bank_index && read_address == write_address && read_bin == write_bin;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      write_valid <= 1'b0;
      bypass_hit <= 1'b0;
    end else begin
      read_valid <= advance;
      write_valid <= read_valid;
      bypass_hit <= same_counter;
    end
  end

  always_ff @(posedge count_clk) begin
    read_bank <= {count_parity, ~entry_agree};
    read_address <= {entry_layer, entry_bit[2:1]};
    read_bin <= window[1:0];
    write_bank_index <= read_bank;
    write_bin <= read_bin;
    write_address <= read_address;
    bypass_value <= counter_next;
    for (int b = 0; b < 4; b++) begin
      write_bank[b] <= read_bank == 2'(b);
      write_lane[b] <= read_bin == 2'(b);
    end
    for (int s = 0; s < 16; s++) begin
      write_select[s] <= read_bank == 2'(s / 4) && read_bin == 2'(s % 4) && !same_counter;
    end
  end

  // macro loop: read data, bypass select, increment, write data. the selects
  // come straight from flops, so only an and-or, the 16-bit increment and one
  // and gate lie between the macro pins.
  assign bank_read_flat = bank_read_data;

  always_comb begin
    counter_value = bypass_hit ? bypass_value : 16'd0;
    for (int s = 0; s < 16; s++) begin
      counter_value = counter_value | (write_select[s] ? bank_read_flat[16 * s +: 16] : 16'd0);
    end
    counter_next = counter_value + 16'd1;
  end

  // bank ports

  logic [3:0]       count_read;
  logic [3:0]       update_read;
  logic [3:0]       table_read;
  logic [3:0]       count_write;
  logic [3:0]       bank_read_enable;
  logic [3:0][5:0]  bank_read_address;
  logic [3:0]       bank_write_enable;
  logic [3:0][5:0]  bank_write_address;
  logic [3:0][63:0] bank_write_data;
  logic [3:0][63:0] bank_write_mask;
  logic             table_issue;
  logic             table_busy;
  logic             table_wait;
  logic [1:0]       table_bank;
  logic [1:0]       update_bank;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      count_read[b] = read_valid && read_bank == 2'(b);
      update_read[b] = upd_rd_req && upd_rd_bank == 2'(b);
    end
    table_issue = cnt_rd_req && !table_busy && !count_read[cnt_rd_bank] && !update_read[cnt_rd_bank];
    for (int b = 0; b < 4; b++) begin
      table_read[b] = table_issue && cnt_rd_bank == 2'(b);
      bank_read_enable[b] = count_read[b] | update_read[b] | table_read[b];
      if (count_read[b]) begin
        bank_read_address[b] = read_address;
      end else if (update_read[b]) begin
        bank_read_address[b] = upd_rd_addr;
      end else begin
        bank_read_address[b] = cnt_rd_entry;
      end

      count_write[b] = write_valid & write_bank[b];
      bank_write_enable[b] = count_write[b] | sweep_busy | (upd_clr && upd_clr_pair == 1'(b / 2));
      if (count_write[b]) begin
        bank_write_address[b] = write_address;
      end else if (sweep_busy) begin
        bank_write_address[b] = sweep_address;
      end else begin
        bank_write_address[b] = upd_clr_addr;
      end
      bank_write_data[b] = count_write[b] ? {4{counter_next}} : 64'd0;
      for (int lane = 0; lane < 4; lane++) begin
        bank_write_mask[b][16 * lane +: 16] = {16{~count_write[b] | write_lane[lane]}};
      end
    end
  end

  // update and register reads

  always_ff @(posedge clk) begin
    if (upd_rd_req) begin
      update_bank <= upd_rd_bank;
    end
    if (table_issue) begin
      table_bank <= cnt_rd_bank;
    end
    if (table_wait) begin
      cnt_rd_data <= bank_read_data[table_bank];
    end
  end

  assign upd_rd_data = bank_read_data[update_bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      table_busy <= 1'b0;
      table_wait <= 1'b0;
      cnt_rd_ack <= 1'b0;
    end else begin
      table_wait <= table_issue;
      cnt_rd_ack <= table_wait;
      if (table_issue) begin
        table_busy <= 1'b1;
      end else if (cnt_rd_ack) begin
        table_busy <= 1'b0;
      end
    end
  end

  dmap_counter_rf u_bank_0 (
    .clk           (clk),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_read_data[0]),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address[0]),
    .write_data    (bank_write_data[0]),
    .write_mask    (bank_write_mask[0])
  );

  dmap_counter_rf u_bank_1 (
    .clk           (clk),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_read_data[1]),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address[1]),
    .write_data    (bank_write_data[1]),
    .write_mask    (bank_write_mask[1])
  );

  dmap_counter_rf u_bank_2 (
    .clk           (clk),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address[2]),
    .read_data     (bank_read_data[2]),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address[2]),
    .write_data    (bank_write_data[2]),
    .write_mask    (bank_write_mask[2])
  );

  dmap_counter_rf u_bank_3 (
    .clk           (clk),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_address[3]),
    .read_data     (bank_read_data[3]),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address[3]),
    .write_data    (bank_write_data[3]),
    .write_mask    (bank_write_mask[3])
  );

  // layer summary of the record under count

  logic        header_car;
  logic [3:0]  header_layer;
  logic [11:0] header_factor;
  logic [6:0]  header_limit;
  logic [15:0] build_seen;
  logic [15:0] build_mixed;
  logic [15:0] build_car;
  logic [15:0][11:0] build_factor;
  logic [15:0][6:0]  build_limit;
  logic        build_clk;
  logic        commit_clk;

  assign header_car = next_header[14];
  assign header_layer = next_header[18:15];
  assign header_factor = next_header[32:21];
  assign header_limit = next_header[39:33];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      build_seen <= '0;
      build_mixed <= '0;
    end else if (pop) begin
      build_seen[header_layer] <= 1'b1;
      if (build_seen[header_layer] && {header_car, header_factor, header_limit} != {build_car[header_layer], build_factor[header_layer], build_limit[header_layer]}) begin
        build_mixed[header_layer] <= 1'b1;
      end
    end
  end

  dmap_clock_gate u_cg_build (
    .clk     (clk),
    .en      (pop),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (build_clk)
  );

  always_ff @(posedge build_clk) begin
    if (!build_seen[header_layer]) begin
      build_car[header_layer] <= header_car;
      build_factor[header_layer] <= header_factor;
      build_limit[header_layer] <= header_limit;
    end
  end

  // summary held for the update engine until its next record

  dmap_clock_gate u_cg_commit (
    .clk     (clk),
    .en      (rec_done),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    layer_car <= build_car;
    layer_factor <= build_factor;
    layer_limit <= build_limit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      layer_seen <= '0;
      layer_mixed <= '0;
    end else if (rec_done) begin
      layer_seen <= build_seen;
      layer_mixed <= build_mixed;
    end
  end

  // status counters

  always_ff @(posedge clk) begin
    if (rst) begin
      fb_unmatched_count <= 16'd0;
      fb_overrun_count <= 16'd0;
    end else begin
      if (drop && fb_unmatched_count != 16'hFFFF) begin
        fb_unmatched_count <= fb_unmatched_count + 16'd1;
      end
      if (take_overrun && fb_overrun_count != 16'hFFFF) begin
        fb_overrun_count <= fb_overrun_count + 16'd1;
      end
    end
  end

endmodule
