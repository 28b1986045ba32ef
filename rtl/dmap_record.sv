module dmap_record
  import dmap_arith_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_early,
  input  logic              scan_en,

  input  logic              s0_data_valid,
  input  logic              s0_orphan,
  input  logic              s0_first,
  input  logic              s0_last,
  input  logic [3:0]        s0_rec_mask,
  input  logic              s0_grp_car,
  input  logic [3:0]        s0_grp_layer,
  input  logic [1:0]        s0_grp_mod,
  input  logic              s0_grp_slot_start,
  input  logic              s0_grp_rec,
  input  logic              s0_grp_end,
  input  logic              s0_slot,
  input  logic              s0_desc_valid,
  input  logic              s0_desc_slot,
  input  logic [4:0]        s0_desc_last_beat,
  input  logic [1:0][11:0]  slot_factor,
  input  logic [1:0][6:0]   slot_limit_hdr,
  input  logic [3:0][63:0]  s6_llr,
  input  logic              ctl_record_en,

  output logic              llr_valid_q,
  output logic              llr_sog_q,
  output logic              llr_rec_q,
  output logic [3:0]        llr_rec_tag_q,

  output logic [7:0]        buf_state,
  output logic [15:0]       buf_tag,
  output logic [3:0][13:0]  buf_count,
  output logic [3:0][5:0]   buf_hdr_count,
  output logic [3:0]        buf_short,
  output logic [3:0]        buf_parity,
  input  logic              start_count,
  input  logic [1:0]        start_buf,
  input  logic              buf_release,
  input  logic [1:0]        buf_release_index,
  input  logic              rd_req,
  input  logic [1:0]        rd_buf,
  input  logic [7:0]        rd_addr,
  output logic [127:0]      rd_data,

  output logic [15:0]       rec_skip_count,
  output logic [15:0]       rec_short_count,
  output logic              slot_parity
);

  localparam logic [1:0]  FREE = 2'd0;
  localparam logic [1:0]  WRITING = 2'd1;
  localparam logic [1:0]  CLOSED = 2'd2;
  localparam logic [1:0]  COUNTING = 2'd3;
  localparam logic [13:0] ENTRY_LIMIT = 14'd9557;
  localparam logic [5:0]  HEADER_LIMIT = 6'd48;
  localparam int          HEADER_QUEUE_DEPTH = 4;
  localparam int          SUM_QUEUE_DEPTH = 8;

  // entries in k REs of a modulation
  function automatic logic [5:0] entry_total(input logic [1:0] mod, input logic [2:0] res);
    return 6'({mod, 1'b0} + 3'd2) * 6'(res);
  endfunction

  // ones among eight bits
  function automatic logic [3:0] ones(input logic [7:0] bits);
    return ((4'(bits[0]) + 4'(bits[1])) + (4'(bits[2]) + 4'(bits[3])))
      + ((4'(bits[4]) + 4'(bits[5])) + (4'(bits[6]) + 4'(bits[7])));
  endfunction

  // stream bits of k REs of a modulation
  function automatic logic [6:0] entry_bits(input logic [1:0] mod, input logic [1:0] res);
    return 7'd3 * 7'(entry_total(mod, 3'(res)));
  endfunction

  typedef struct packed {
    logic       headed;
    logic [3:0] layer;
    logic [3:0] mask;
    logic [1:0] mod;
    logic [6:0] rotate;
    logic [6:0] fill;
    logic [7:0] address;
    logic [1:0] buffer;
  } slot_fields_t;

  // the beat of LAST for each descriptor slot, and the beat index, tell the
  // beat that holds the last recorded RE

  logic [1:0][4:0] slot_last;
  logic [4:0]      s0_index;
  logic [4:0]      s0_beat_index;
  logic [4:0]      s0_slot_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_last <= '0;
      s0_index <= 5'd0;
    end else begin
      if (s0_desc_valid) begin
        slot_last[s0_desc_slot] <= s0_desc_last_beat;
      end
      if (s0_data_valid && !s0_orphan) begin
        s0_index <= s0_beat_index + 5'd1;
      end
    end
  end

  assign s0_beat_index = s0_first ? 5'd0 : s0_index;
  assign s0_slot_last = s0_slot ? slot_last[1] : slot_last[0];

  // stage 1 beat register

  logic       beat_valid;
  logic       beat_framed;
  logic       beat_first;
  logic       beat_last;
  logic [3:0] beat_mask;
  logic       beat_slot_start;
  logic       beat_rec;
  logic       beat_end;
  logic       beat_car;
  logic [3:0] beat_layer;
  logic [1:0] beat_mod;
  logic [11:0] beat_factor;
  logic [6:0] beat_limit;
  logic [2:0] beat_count;
  logic [3:0][1:0] beat_rank;
  logic [6:0] beat_offset;
  logic       beat_key_same;
  logic       beat_holds_last;
  logic       slot_ahead;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_framed <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      beat_mask <= 4'd0;
      beat_slot_start <= 1'b0;
      beat_rec <= 1'b0;
      beat_end <= 1'b0;
      beat_holds_last <= 1'b0;
    end else begin
      beat_valid <= s0_data_valid;
      beat_framed <= s0_data_valid & ~s0_orphan;
      beat_first <= s0_first;
      beat_last <= s0_last;
      beat_mask <= s0_rec_mask;
      beat_slot_start <= s0_grp_slot_start;
      beat_rec <= s0_grp_rec;
      beat_end <= s0_grp_end;
      beat_holds_last <= ~s0_rec_mask[3] | (s0_beat_index == s0_slot_last);
    end
  end

  // values that do not depend on the record are formed on the way into
  // stage 1. last_key may be compared a cycle early, because a header is only
  // written on a group's first recorded beat and the next slot is never
  // another group's first beat.
  logic [25:0] last_key;
  logic [25:0] s0_key;
  logic [2:0]  s0_count;
  logic [1:0]  s0_first_re;
  logic [3:0][1:0] s0_rank;

  always_comb begin
    s0_key = {s0_grp_car, s0_grp_layer, s0_grp_mod, slot_factor[s0_slot], slot_limit_hdr[s0_slot]};
    s0_count = 3'd0;
    for (int k = 0; k < 4; k++) begin
      s0_rank[k] = s0_count[1:0];
      s0_count = s0_count + 3'(s0_rec_mask[k]);
    end
    if (s0_rec_mask[0]) begin
      s0_first_re = 2'd0;
    end else if (s0_rec_mask[1]) begin
      s0_first_re = 2'd1;
    end else if (s0_rec_mask[2]) begin
      s0_first_re = 2'd2;
    end else begin
      s0_first_re = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    beat_car <= s0_grp_car;
    beat_layer <= s0_grp_layer;
    beat_mod <= s0_grp_mod;
    beat_factor <= slot_factor[s0_slot];
    beat_limit <= slot_limit_hdr[s0_slot];
    beat_count <= s0_count;
    beat_rank <= s0_rank;
    beat_offset <= entry_bits(s0_grp_mod, s0_first_re);
    beat_key_same <= s0_key == last_key;
  end

  // a group's first beat always follows a descriptor or an idle cycle, so the
  // slot ahead of a SLOT group's first beat never holds a recorded beat. the
  // open record is closed in that slot, a cycle before the new slot opens its
  // own.
  assign slot_ahead = s0_data_valid & ~s0_orphan & s0_first & s0_grp_slot_start;

  // record and buffer state

  logic [3:0][1:0]  state;
  logic [3:0][3:0]  tag;
  logic [3:0][13:0] count;
  logic [3:0][5:0]  header_total;
  logic [3:0]       short_flag;
  logic [3:0][1:0]  generation;
  logic [3:0]       parity_flag;
  logic [3:0]       closing;
  logic [3:0]       flushed;
  logic [3:0]       close_done;

  logic        record_open;
  logic [1:0]  write_buffer;
  logic [3:0]  write_tag;
  logic [13:0] entry_count;
  logic [13:0] entry_space;
  logic [6:0]  word_fill;
  logic [7:0]  word_address;
  logic        address_step;
  logic [5:0]  header_count;
  logic [1:0]  header_slot;
  logic [7:0]  header_address;
  logic        record_short;
  logic        group_rec;
  logic        group_end;
  logic        group_seen;
  logic        close_pending;
  logic        slot_recorded;
  logic [1:0]  last_buffer;
  logic [119:0] header_word;

  // buffer choice

  logic [3:0] buffer_free;
  logic       buffer_found;
  logic [1:0] buffer_choice;
  logic [1:0] candidate;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      buffer_free[b] = (state[b] == FREE || state[b] == CLOSED) && !(start_count && start_buf == 2'(b));
    end
    buffer_found = 1'b0;
    buffer_choice = 2'd0;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_buffer + 2'(step);
      if (!buffer_found && buffer_free[candidate]) begin
        buffer_found = 1'b1;
        buffer_choice = candidate;
      end
    end
  end

  // beat decision

  logic        group_start;
  logic        slot_start;
  logic        want_open;
  logic        open_now;
  logic        skip_now;
  logic        open_any;
  logic        rec_group;
  logic        end_group;
  logic        seen_before;
  logic        mask_any;
  logic        space_big;
  logic [4:1]  fits;
  logic [5:1]  take_re;
  logic [4:1]  count_is;
  logic        all_taken;
  logic        try_record;
  logic [25:0] header_key;
  logic [39:0] header;
  logic        new_header;
  logic        header_fail;
  logic        header_write;
  logic        becomes_short;
  logic        rec_any;
  logic [5:0]  entries_added;
  logic [6:0]  bits_added;
  logic [7:0]  fill_sum;
  logic [6:0]  rotate;
  logic [3:0]  record_mask;
  logic [7:0]  address_now;
  logic [13:0] count_next;
  logic [13:0] space_next;
  logic        close_now;
  logic        close_next;
  logic [1:0]  buffer_now;
  logic [3:0]  tag_now;
  logic        parity_now;

  always_comb begin
    group_start = beat_framed & beat_first;
    slot_start = group_start & beat_slot_start;
    want_open = group_start & beat_rec & ctl_record_en & ~(slot_recorded & ~slot_start);
    open_now = want_open & buffer_found;
    skip_now = want_open & ~buffer_found;
    open_any = record_open | open_now;
    rec_group = group_start ? (beat_rec & open_any) : group_rec;
    end_group = group_start ? beat_end : group_end;
    seen_before = group_start ? 1'b0 : group_seen;
    mask_any = beat_framed & (|beat_mask);
    parity_now = slot_parity ^ slot_start;
    buffer_now = open_now ? buffer_choice : write_buffer;
    tag_now = open_now ? {generation[buffer_choice] + 2'd1, buffer_choice} : write_tag;

    // REs that still fit, as a thermometer over the masked REs
    space_big = |entry_space[13:5];
    for (int k = 1; k <= 4; k++) begin
      fits[k] = space_big || {1'b0, entry_space[4:0]} >= entry_total(beat_mod, 3'(k));
    end

    try_record = rec_group & open_any & mask_any & ~record_short;
    header_key = {beat_car, beat_layer, beat_mod, beat_factor, beat_limit};
    header = {beat_limit, beat_factor, beat_mod, beat_layer, beat_car, entry_count};
    new_header = try_record & ~seen_before & (header_count == 6'd0 || !beat_key_same);
    header_fail = new_header & (header_count == HEADER_LIMIT);

    take_re[5] = 1'b0;
    for (int k = 1; k <= 4; k++) begin
      take_re[k] = try_record && !header_fail && 3'(k) <= beat_count && fits[k];
    end
    for (int k = 1; k <= 4; k++) begin
      count_is[k] = take_re[k] & ~take_re[k + 1];
    end
    rec_any = take_re[1];
    case (beat_count)
      3'd1: all_taken = take_re[1];
      3'd2: all_taken = take_re[2];
      3'd3: all_taken = take_re[3];
      default: all_taken = take_re[4];
    endcase
    becomes_short = try_record & ~all_taken;
    header_write = new_header & rec_any;

    entries_added = 6'd0;
    bits_added = 7'd0;
    for (int k = 1; k <= 4; k++) begin
      entries_added = entries_added | (count_is[k] ? entry_total(beat_mod, 3'(k)) : 6'd0);
      bits_added = bits_added | (count_is[k] ? 7'd3 * 7'(entry_total(beat_mod, 3'(k))) : 7'd0);
    end
    rotate = word_fill - beat_offset;
    for (int k = 0; k < 4; k++) begin
      record_mask[k] = beat_mask[k] & take_re[beat_rank[k] + 3'd1];
    end

    // the word address trails the fill by one cycle to keep the carry off it
    address_now = word_address + 8'(address_step);

    // closes land on slots that carry no recorded beat
    close_now = record_open & (slot_ahead | close_pending);
    close_next = beat_framed & rec_group & end_group & mask_any & (beat_last | beat_holds_last) & open_any;
  end

  // the loop through the entry space closes on the prefix adder
  assign fill_sum = 8'(prefix_add(64'(word_fill), 64'(bits_added), 1'b0));
  assign count_next = 14'(prefix_add(64'(entry_count), 64'(entries_added), 1'b0));
  assign space_next = 14'(prefix_add(64'(entry_space), 64'(~14'(entries_added)), 1'b1));

  // record progress

  always_ff @(posedge clk) begin
    if (rst) begin
      record_open <= 1'b0;
      write_buffer <= 2'd0;
      write_tag <= 4'd0;
      entry_count <= 14'd0;
      entry_space <= ENTRY_LIMIT;
      word_fill <= 7'd0;
      word_address <= 8'd0;
      address_step <= 1'b0;
      header_count <= 6'd0;
      header_slot <= 2'd0;
      header_address <= 8'd255;
      record_short <= 1'b0;
      group_rec <= 1'b0;
      group_end <= 1'b0;
      group_seen <= 1'b0;
      close_pending <= 1'b0;
      slot_recorded <= 1'b0;
      slot_parity <= 1'b0;
      last_buffer <= 2'd3;
    end else begin
      close_pending <= close_next & ~close_now;

      if (group_start) begin
        group_rec <= rec_group;
        group_end <= beat_end;
        group_seen <= mask_any;
      end else if (beat_framed) begin
        group_seen <= group_seen | mask_any;
      end

      // a slot's first REC group uses up its record, even with recording off
      if (slot_start) begin
        slot_parity <= ~slot_parity;
        slot_recorded <= beat_rec;
      end else if (group_start && beat_rec) begin
        slot_recorded <= 1'b1;
      end

      if (open_now) begin
        record_open <= 1'b1;
        write_buffer <= buffer_choice;
        write_tag <= tag_now;
        last_buffer <= buffer_choice;
      end

      if (becomes_short) begin
        record_short <= 1'b1;
      end

      word_address <= address_now;
      address_step <= rec_any & fill_sum[7];
      if (rec_any) begin
        entry_count <= count_next;
        entry_space <= space_next;
        word_fill <= fill_sum[6:0];
      end

      if (header_write) begin
        header_count <= header_count + 6'd1;
        if (header_slot == 2'd2) begin
          header_slot <= 2'd0;
          header_address <= header_address - 8'd1;
        end else begin
          header_slot <= header_slot + 2'd1;
        end
      end

      // the next record starts from a clean count
      if (close_now) begin
        record_open <= 1'b0;
        entry_count <= 14'd0;
        entry_space <= ENTRY_LIMIT;
        word_fill <= 7'd0;
        word_address <= 8'd0;
        address_step <= 1'b0;
        header_count <= 6'd0;
        header_slot <= 2'd0;
        header_address <= 8'd255;
        record_short <= 1'b0;
      end
    end
  end

  // header word being built, three 40-bit headers. The ram word keeps them
  // in 42-bit slots whose top two bits are zero.

  logic header_clk;

  dmap_clock_gate u_cg_header (
    .clk     (clk),
    .en      (header_write),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    last_key <= header_key;
    case (header_slot)
      2'd0: header_word <= {80'd0, header};
      2'd1: header_word <= {40'd0, header, header_word[39:0]};
      default: header_word <= {header, header_word[79:0]};
    endcase
  end

  // header words waiting for a free write cycle. the queue holds the most
  // that can wait at once (specification, "Record", "Format").

  logic         pending_load;
  logic         pending_grant;
  logic         pending_valid;
  logic [119:0] pending_word;
  logic [7:0]   pending_address;
  logic [1:0]   pending_buffer;
  logic [3:0]   pending_held;

  assign pending_load = (header_write & (header_slot == 2'd2)) | (close_now & (header_slot != 2'd0));

  dmap_write_queue #(
    .DEPTH (HEADER_QUEUE_DEPTH)
  ) u_header_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push         (pending_load),
    .push_word    (close_now ? header_word : {header, header_word[79:0]}),
    .push_address (header_address),
    .push_buffer  (write_buffer),
    .pop          (pending_grant),
    .head_valid   (pending_valid),
    .head_word    (pending_word),
    .head_address (pending_address),
    .head_buffer  (pending_buffer),
    .buffer_held  (pending_held)
  );

  // stage 2 to 7 control

  logic [6:2] pipe_valid;
  logic [6:2] pipe_sog;
  logic [7:2] pipe_rec;
  logic [7:2] pipe_flush;
  logic [7:2] pipe_flush_data;
  logic [7:2] pipe_complete;
  slot_fields_t pipe_fields [2:7];
  logic [3:0]   pipe_tag [2:6];
  slot_fields_t decided;
  logic fields_enable;
  logic fields_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= '0;
      pipe_sog <= '0;
      pipe_rec <= '0;
      pipe_flush <= '0;
      pipe_flush_data <= '0;
      pipe_complete <= '0;
    end else begin
      pipe_valid <= {pipe_valid[5:2], beat_valid};
      pipe_sog <= {pipe_sog[5:2], group_start};
      pipe_rec <= {pipe_rec[6:2], rec_any};
      pipe_flush <= {pipe_flush[6:2], close_now};
      pipe_flush_data <= {pipe_flush_data[6:2], close_now & (word_fill != 7'd0)};
      pipe_complete <= {pipe_complete[6:2], rec_any & fill_sum[7]};
    end
  end

  always_comb begin
    decided.headed = header_write;
    decided.layer = beat_layer;
    decided.mask = record_mask;
    decided.mod = beat_mod;
    decided.rotate = rotate;
    decided.fill = word_fill;
    decided.address = address_now;
    decided.buffer = buffer_now;
  end

  assign fields_enable = rec_any | close_now | (|pipe_rec[6:2]) | (|pipe_flush[6:2]);

  dmap_clock_gate u_cg_fields (
    .clk     (clk),
    .en      (fields_enable),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    pipe_fields[2] <= decided;
    pipe_tag[2] <= tag_now;
    for (int s = 3; s <= 7; s++) begin
      pipe_fields[s] <= pipe_fields[s - 1];
    end
    for (int s = 3; s <= 6; s++) begin
      pipe_tag[s] <= pipe_tag[s - 1];
    end
  end

  // port sideband, stage 7

  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      llr_valid_q <= 1'b0;
    end else begin
      llr_valid_q <= pipe_valid[6];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      llr_sog_q <= 1'b0;
      llr_rec_q <= 1'b0;
      llr_rec_tag_q <= 4'd0;
    end else if (pipe_valid[6]) begin
      llr_sog_q <= pipe_sog[6];
      llr_rec_q <= pipe_rec[6];
      llr_rec_tag_q <= pipe_rec[6] ? pipe_tag[6] : 4'd0;
    end
  end

  // entries as the llrs enter the output register

  logic [255:0] llr_flat;
  logic [95:0] entries;
  logic [95:0] entries_q;
  logic        entry_clk;
  logic [7:0]  llr;
  logic [7:0]  folded;
  logic        sign;

  assign llr_flat = s6_llr;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 8; i++) begin
        llr = llr_flat[64 * k + 8 * i +: 8];
        sign = llr[7];
        // ones' complement for negative values, so the bin edges shift by one
        folded = llr ^ {8{sign}};
        entries[24 * k + 3 * i + 2] = sign;
        if (folded <= (sign ? 8'd2 : 8'd3)) begin
          entries[24 * k + 3 * i +: 2] = 2'd0;
        end else if (folded <= (sign ? 8'd10 : 8'd11)) begin
          entries[24 * k + 3 * i +: 2] = 2'd1;
        end else if (folded <= (sign ? 8'd30 : 8'd31)) begin
          entries[24 * k + 3 * i +: 2] = 2'd2;
        end else begin
          entries[24 * k + 3 * i +: 2] = 2'd3;
        end
      end
    end
  end

  dmap_clock_gate u_cg_entry (
    .clk     (clk),
    .en      (pipe_rec[6]),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entries_q <= entries;
  end

  // bin 1 and bin 2 magnitudes of each recorded re, for the segment sums.
  // the folded value is one short of the magnitude for a negative llr, so
  // each negative llr in a bin adds one more

  logic [3:0]           capture_mask;
  logic [1:0]           capture_mod;
  logic [3:0][7:0]      in_bin1;
  logic [3:0][7:0]      in_bin2;
  logic [3:0][7:0]      negative;
  logic [3:0][7:0][3:0] bin1_value;
  logic [3:0][7:0][4:0] bin2_value;
  logic [3:0][6:0]      re_bin1;
  logic [3:0][7:0]      re_bin2;
  logic [3:0][6:0]      re_bin1_q;
  logic [3:0][7:0]      re_bin2_q;

  assign capture_mask = pipe_fields[6].mask;
  assign capture_mod = pipe_fields[6].mod;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 8; i++) begin
        negative[k][i] = llr_flat[64 * k + 8 * i + 7];
        in_bin1[k][i] = capture_mask[k] && 3'(i) <= {capture_mod, 1'b1} && entries[24 * k + 3 * i +: 2] == 2'd1;
        in_bin2[k][i] = capture_mask[k] && 3'(i) <= {capture_mod, 1'b1} && entries[24 * k + 3 * i +: 2] == 2'd2;
        bin1_value[k][i] = in_bin1[k][i] ? llr_flat[64 * k + 8 * i +: 4] ^ {4{negative[k][i]}} : 4'd0;
        bin2_value[k][i] = in_bin2[k][i] ? llr_flat[64 * k + 8 * i +: 5] ^ {5{negative[k][i]}} : 5'd0;
      end
      re_bin1[k] = ((7'(bin1_value[k][0]) + 7'(bin1_value[k][1])) + (7'(bin1_value[k][2]) + 7'(bin1_value[k][3])))
        + ((7'(bin1_value[k][4]) + 7'(bin1_value[k][5])) + (7'(bin1_value[k][6]) + 7'(bin1_value[k][7])))
        + 7'(ones(in_bin1[k] & negative[k]));
      re_bin2[k] = ((8'(bin2_value[k][0]) + 8'(bin2_value[k][1])) + (8'(bin2_value[k][2]) + 8'(bin2_value[k][3])))
        + ((8'(bin2_value[k][4]) + 8'(bin2_value[k][5])) + (8'(bin2_value[k][6]) + 8'(bin2_value[k][7])))
        + 8'(ones(in_bin2[k] & negative[k]));
    end
  end

  always_ff @(posedge entry_clk) begin
    re_bin1_q <= re_bin1;
    re_bin2_q <= re_bin2;
  end

  // pack into the staging word

  slot_fields_t stage;
  logic [3:0]   stage_mask;
  logic [95:0]  gathered;
  logic [127:0] widened;
  logic [127:0] rotated;
  logic [127:0] upper;
  logic [127:0] merged;
  logic [127:0] carry;
  logic [127:0] stage_word;
  logic         stage_clk;

  assign stage = pipe_fields[7];
  assign stage_mask = stage.mask;

  always_comb begin
    gathered = '0;
    case (stage.mod)
      2'd0: begin
        for (int k = 0; k < 4; k++) begin
          gathered[6 * k +: 6] = stage_mask[k] ? entries_q[24 * k +: 6] : 6'd0;
        end
      end
      2'd1: begin
        for (int k = 0; k < 4; k++) begin
          gathered[12 * k +: 12] = stage_mask[k] ? entries_q[24 * k +: 12] : 12'd0;
        end
      end
      2'd2: begin
        for (int k = 0; k < 4; k++) begin
          gathered[18 * k +: 18] = stage_mask[k] ? entries_q[24 * k +: 18] : 18'd0;
        end
      end
      default: begin
        for (int k = 0; k < 4; k++) begin
          gathered[24 * k +: 24] = stage_mask[k] ? entries_q[24 * k +: 24] : 24'd0;
        end
      end
    endcase

    // unrecorded entries are zero, so after the rotation only the new bits
    // are set and the word boundary splits them
    widened = {32'd0, gathered};
    rotated = (widened << stage.rotate) | (widened >> (7'd0 - stage.rotate));
    for (int i = 0; i < 128; i++) begin
      upper[i] = 7'(i) >= stage.fill;
    end
    merged = ((stage.fill != 7'd0) ? stage_word : 128'd0) | (rotated & upper);
    carry = rotated & ~upper;
  end

  dmap_clock_gate u_cg_stage (
    .clk     (clk),
    .en      (pipe_rec[7]),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_word <= pipe_complete[7] ? carry : merged;
  end

  // segment sums, stage 7. a header's segment ends at the next header or at
  // the close, and its sum slot then goes out like a header word.

  logic [8:0]   beat_bin1;
  logic [9:0]   beat_bin2;
  logic         segment_start;
  logic         segment_end;
  logic         segment_open;
  logic [3:0]   segment_layer;
  logic [16:0]  segment_bin1;
  logic [18:0]  segment_bin2;
  logic         segment_clk;
  logic [39:0]  sum_value;
  logic [79:0]  sum_word;
  logic [119:0] sum_merged;
  logic [1:0]   sum_slot;
  logic [7:0]   sum_address;
  logic         sum_ready;
  logic         sum_grant;
  logic         sum_pending;
  logic [119:0] sum_pending_word;
  logic [7:0]   sum_pending_address;
  logic [1:0]   sum_pending_buffer;
  logic [3:0]   sum_held;

  always_comb begin
    beat_bin1 = (9'(re_bin1_q[0]) + 9'(re_bin1_q[1])) + (9'(re_bin1_q[2]) + 9'(re_bin1_q[3]));
    beat_bin2 = (10'(re_bin2_q[0]) + 10'(re_bin2_q[1])) + (10'(re_bin2_q[2]) + 10'(re_bin2_q[3]));
    segment_start = pipe_rec[7] & stage.headed;
    segment_end = segment_open & (segment_start | pipe_flush[7]);
    sum_value = {segment_layer, segment_bin2, segment_bin1};
    case (sum_slot)
      2'd0: sum_merged = {80'd0, sum_value};
      2'd1: sum_merged = {40'd0, sum_value, sum_word[39:0]};
      default: sum_merged = {sum_value, sum_word[79:0]};
    endcase
    sum_ready = segment_end & ((sum_slot == 2'd2) | pipe_flush[7]);
  end

  dmap_clock_gate u_cg_segment (
    .clk     (clk),
    .en      (pipe_rec[7] | pipe_flush[7]),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    if (rst || pipe_flush[7]) begin
      segment_open <= 1'b0;
    end else if (segment_start) begin
      segment_open <= 1'b1;
    end

    if (segment_start) begin
      segment_layer <= stage.layer;
      segment_bin1 <= 17'(beat_bin1);
      segment_bin2 <= 19'(beat_bin2);
    end else if (pipe_rec[7]) begin
      segment_bin1 <= segment_bin1 + 17'(beat_bin1);
      segment_bin2 <= segment_bin2 + 19'(beat_bin2);
    end

    if (rst) begin
      sum_slot <= 2'd0;
      sum_address <= 8'd239;
    end else if (sum_ready) begin
      sum_slot <= 2'd0;
      sum_address <= pipe_flush[7] ? 8'd239 : sum_address - 8'd1;
    end else if (segment_end) begin
      sum_slot <= sum_slot + 2'd1;
      sum_word <= sum_merged[79:0];
    end
  end

  // sum words waiting for a free write cycle, behind the header words. the
  // queue holds the most that can wait at once (specification, "Record",
  // "Format"); a push never finds it full.

  dmap_write_queue #(
    .DEPTH (SUM_QUEUE_DEPTH)
  ) u_sum_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push         (sum_ready),
    .push_word    (sum_merged),
    .push_address (sum_address),
    .push_buffer  (stage.buffer),
    .pop          (sum_grant),
    .head_valid   (sum_pending),
    .head_word    (sum_pending_word),
    .head_address (sum_pending_address),
    .head_buffer  (sum_pending_buffer),
    .buffer_held  (sum_held)
  );

  // buffer write register

  logic         write_beat;
  logic         write_flush;
  logic         write_load;
  logic         write_clk;
  logic         out_valid;
  logic [1:0]   out_buffer;
  logic [7:0]   out_address;
  logic [127:0] out_data;

  assign write_beat = pipe_rec[7] & pipe_complete[7];
  assign write_flush = pipe_flush_data[7];
  assign pending_grant = pending_valid & ~write_beat & ~write_flush;
  assign sum_grant = sum_pending & ~pending_valid & ~write_beat & ~write_flush;
  assign write_load = write_beat | write_flush | pending_grant | sum_grant;

  dmap_clock_gate u_cg_write (
    .clk     (clk),
    .en      (write_load),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (write_beat) begin
      out_data <= merged;
      out_address <= stage.address;
      out_buffer <= stage.buffer;
    end else if (write_flush) begin
      out_data <= stage_word;
      out_address <= stage.address;
      out_buffer <= stage.buffer;
    end else if (pending_grant) begin
      out_data <= {4'd0, pending_word[119:80], 2'd0, pending_word[79:40], 2'd0, pending_word[39:0]};
      out_address <= pending_address;
      out_buffer <= pending_buffer;
    end else begin
      out_data <= {4'd0, sum_pending_word[119:80], 2'd0, sum_pending_word[79:40], 2'd0, sum_pending_word[39:0]};
      out_address <= sum_pending_address;
      out_buffer <= sum_pending_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= write_load;
    end
  end

  // buffer states

  // a closed record becomes CLOSED only once its last words are in the ram
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      close_done[b] = closing[b] && flushed[b] && !(out_valid && out_buffer == 2'(b)) && !pending_held[b] && !sum_held[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= '0;
      tag <= '0;
      generation <= '0;
      count <= '0;
      header_total <= '0;
      short_flag <= '0;
      parity_flag <= '0;
      closing <= '0;
      flushed <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (open_now && buffer_choice == 2'(b)) begin
          state[b] <= WRITING;
          tag[b] <= tag_now;
          generation[b] <= generation[b] + 2'd1;
          parity_flag[b] <= parity_now;
        end else if (close_done[b]) begin
          state[b] <= CLOSED;
        end else if (start_count && start_buf == 2'(b)) begin
          state[b] <= COUNTING;
        end else if (buf_release && buf_release_index == 2'(b)) begin
          state[b] <= FREE;
        end

        if (close_now && write_buffer == 2'(b)) begin
          closing[b] <= 1'b1;
          count[b] <= entry_count;
          header_total[b] <= header_count;
          short_flag[b] <= record_short;
        end else if (close_done[b]) begin
          closing[b] <= 1'b0;
        end

        if (pipe_flush[7] && stage.buffer == 2'(b)) begin
          flushed[b] <= 1'b1;
        end else if (close_done[b]) begin
          flushed[b] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      buf_state[2 * b +: 2] = state[b];
      buf_tag[4 * b +: 4] = tag[b];
    end
  end

  assign buf_count = count;
  assign buf_hdr_count = header_total;
  assign buf_short = short_flag;
  assign buf_parity = parity_flag;

  // status counters

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_skip_count <= 16'd0;
      rec_short_count <= 16'd0;
    end else begin
      if (skip_now && rec_skip_count != 16'hFFFF) begin
        rec_skip_count <= rec_skip_count + 16'd1;
      end
      if (becomes_short && rec_short_count != 16'hFFFF) begin
        rec_short_count <= rec_short_count + 16'd1;
      end
    end
  end

  // record buffers, the writer never touches a buffer that is being read

  logic [3:0]        ram_enable;
  logic [3:0]        ram_write;
  logic [3:0][7:0]   ram_address;
  logic [3:0][127:0] ram_read_data;
  logic [1:0]        read_buffer;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      ram_write[b] = out_valid && out_buffer == 2'(b);
      ram_enable[b] = ram_write[b] || (rd_req && rd_buf == 2'(b));
      ram_address[b] = ram_write[b] ? out_address : rd_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_req) begin
      read_buffer <= rd_buf;
    end
  end

  assign rd_data = ram_read_data[read_buffer];

  dmap_record_ram u_buf_0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (out_data),
    .read_data  (ram_read_data[0])
  );

  dmap_record_ram u_buf_1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (out_data),
    .read_data  (ram_read_data[1])
  );

  dmap_record_ram u_buf_2 (
    .clk        (clk),
    .enable     (ram_enable[2]),
    .write      (ram_write[2]),
    .address    (ram_address[2]),
    .write_data (out_data),
    .read_data  (ram_read_data[2])
  );

  dmap_record_ram u_buf_3 (
    .clk        (clk),
    .enable     (ram_enable[3]),
    .write      (ram_write[3]),
    .address    (ram_address[3]),
    .write_data (out_data),
    .read_data  (ram_read_data[3])
  );

endmodule
