module dmap_update
  import dmap_arith_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              ctl_update_en,
  input  logic              ctl_hold,

  input  logic              rec_done,
  input  logic              rec_pair,
  input  logic [1:0]        rec_buf,
  input  logic [5:0]        rec_headers,
  input  logic [15:0]       layer_seen,
  input  logic [15:0]       layer_mixed,
  input  logic [15:0]       layer_car,
  input  logic [15:0][11:0] layer_factor,
  input  logic [15:0][6:0]  layer_limit,
  output logic              upd_busy,
  output logic              upd_pair,
  output logic              buf_release,
  output logic [1:0]        buf_release_index,

  output logic              upd_mem_req,
  output logic [1:0]        upd_mem_buf,
  output logic [7:0]        upd_mem_addr,
  input  logic              upd_mem_grant,
  input  logic [127:0]      mem_data,

  output logic              upd_rd_req,
  output logic [1:0]        upd_rd_bank,
  output logic [5:0]        upd_rd_addr,
  // bin 0 takes no part in the update
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]       upd_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              upd_clr,
  output logic              upd_clr_pair,
  output logic [5:0]        upd_clr_addr,

  output logic              upd_we,
  output logic [4:0]        upd_ctx,
  output logic [11:0]       upd_factor,
  output logic [6:0]        upd_limit,
  output logic [15:0]       updates_count
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN,
    FLUSH
  } engine_t;

  typedef enum logic [2:0] {
    READER_OFF,
    READER_READ,
    READER_CLEAR,
    READER_FULL,
    READER_DONE
  } reader_t;

  localparam logic [3:0] READ_LAST = 4'd9;
  localparam logic [3:0] CLEAR_LAST = 4'd3;
  localparam logic [5:0] RELEASE_STEP = 6'd5;
  localparam logic [5:0] SCAN_WAIT = 6'd25;
  localparam logic [5:0] COMPUTE_LAST = 6'd53;

  // log2 with six fractional bits, linear between powers of two
  function automatic logic [10:0] log_fixed(input logic [17:0] value);
    logic [4:0] lead;
    lead = 5'd0;
    for (int i = 0; i < 18; i++) begin
      if (value[i]) begin
        lead = 5'(i);
      end
    end
    return {lead, 6'({value, 6'd0} >> lead)};
  endfunction

  engine_t    engine;
  reader_t    reader;
  logic [3:0] read_layer;
  logic [3:0] read_step;
  logic       computing;
  logic [3:0] layer;
  logic [5:0] step;
  logic       take;
  logic       release_counts;
  logic       read_last_layer;
  logic       next_active;
  logic       first_active;
  logic [1:0] record_buf;
  logic [5:0] record_headers;
  logic       scan_done;
  logic       stall;

  // the reader sums a layer's counts, or clears a layer that is not updated,
  // while the previous layer is computed. it refills the sums only after
  // RELEASE_STEP, when the computation has taken its last look at them.
  assign take = reader == READER_FULL && (!computing || step == COMPUTE_LAST);
  assign release_counts = computing && step == RELEASE_STEP;
  assign read_last_layer = read_layer == 4'd15;
  assign next_active = layer_seen[read_layer + 4'd1] & ~layer_mixed[read_layer + 4'd1];
  assign first_active = layer_seen[0] & ~layer_mixed[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      engine <= IDLE;
      reader <= READER_OFF;
      read_layer <= 4'd0;
      read_step <= 4'd0;
      computing <= 1'b0;
      layer <= 4'd0;
      step <= 6'd0;
      upd_busy <= 1'b0;
      upd_pair <= 1'b0;
    end else begin
      read_step <= read_step + 4'd1;
      case (engine)
        IDLE: begin
          if (rec_done) begin
            engine <= WAIT;
            upd_busy <= 1'b1;
            upd_pair <= rec_pair;
          end
        end
        WAIT: begin
          if (!ctl_hold) begin
            engine <= RUN;
            read_layer <= 4'd0;
            if (first_active) begin
              reader <= READER_READ;
            end else begin
              reader <= READER_CLEAR;
            end
            read_step <= 4'd0;
          end
        end
        RUN: begin
          if (reader == READER_DONE && !computing) begin
            engine <= FLUSH;
          end
        end
        default: begin
          // one more cycle, while the last table write goes out
          engine <= IDLE;
          reader <= READER_OFF;
          upd_busy <= 1'b0;
        end
      endcase

      case (reader)
        READER_READ: begin
          if (read_step == READ_LAST) begin
            reader <= READER_FULL;
          end
        end
        READER_FULL: begin
          if (release_counts) begin
            read_step <= 4'd0;
            if (read_last_layer) begin
              reader <= READER_DONE;
            end else if (next_active) begin
              reader <= READER_READ;
              read_layer <= read_layer + 4'd1;
            end else begin
              reader <= READER_CLEAR;
              read_layer <= read_layer + 4'd1;
            end
          end
        end
        READER_CLEAR: begin
          if (read_step == CLEAR_LAST) begin
            read_step <= 4'd0;
            if (read_last_layer) begin
              reader <= READER_DONE;
            end else if (next_active) begin
              reader <= READER_READ;
              read_layer <= read_layer + 4'd1;
            end else begin
              reader <= READER_CLEAR;
              read_layer <= read_layer + 4'd1;
            end
          end
        end
        default: begin
        end
      endcase

      if (take) begin
        computing <= 1'b1;
        layer <= read_layer;
        step <= 6'd0;
      end else if (computing && !stall) begin
        step <= step + 6'd1;
        if (step == COMPUTE_LAST) begin
          computing <= 1'b0;
        end
      end
    end
  end

  // the computation waits for the layer's sums before the division
  assign stall = step == SCAN_WAIT && !scan_done;
  assign buf_release = engine == FLUSH;
  assign buf_release_index = record_buf;

  // bank reads and clears, a clear goes with the read of the second bank at
  // that address, which still returns the old word

  always_comb begin
    upd_rd_req = reader == READER_READ && read_step <= 4'd7;
    upd_rd_bank = {upd_pair, read_step[2]};
    upd_rd_addr = {read_layer, read_step[1:0]};
    upd_clr = (reader == READER_READ && read_step >= 4'd4 && read_step <= 4'd7) || reader == READER_CLEAR;
    upd_clr_pair = upd_pair;
    upd_clr_addr = {read_layer, read_step[1:0]};
  end

  // sums of the layer's sum slots, read from the record's buffer while the
  // layer's logs are formed

  logic [4:0]  scan_words;
  logic [4:0]  scan_issued;
  logic [4:0]  scan_returned;
  logic        scan_inflight;
  logic [16:0] scan_bin1;
  logic [18:0] scan_bin2;
  logic [2:0]  slot_match;
  logic [16:0] word_bin1;
  logic [18:0] word_bin2;
  logic        scan_adding;
  logic [4:0]  scan_word_index;
  logic [3:0]  scan_layer;
  logic [2:0][39:0] scan_word;
  logic        scan_clk;

  always_comb begin
    scan_words = 5'((7'(record_headers) + 7'd2) / 7'd3);
    upd_mem_req = computing && scan_issued != scan_words;
    upd_mem_buf = record_buf;
    upd_mem_addr = 8'd239 - 8'(scan_issued);
    scan_done = scan_returned == scan_words && !scan_inflight && !scan_adding;
    for (int s = 0; s < 3; s++) begin
      slot_match[s] = 6'(3 * scan_word_index + 5'(s)) < record_headers && scan_word[s][39:36] == scan_layer;
    end
    word_bin1 = ((slot_match[0] ? scan_word[0][16:0] : 17'd0) + (slot_match[1] ? scan_word[1][16:0] : 17'd0))
      + ((slot_match[2] ? scan_word[2][16:0] : 17'd0) + scan_bin1);
    word_bin2 = ((slot_match[0] ? scan_word[0][35:17] : 19'd0) + (slot_match[1] ? scan_word[1][35:17] : 19'd0))
      + ((slot_match[2] ? scan_word[2][35:17] : 19'd0) + scan_bin2);
  end

  dmap_clock_gate u_cg_scan (
    .clk     (clk),
    .en      (rec_done | take | computing),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    if (rec_done && engine == IDLE) begin
      record_buf <= rec_buf;
      record_headers <= rec_headers;
    end

    // the scan keeps its own copy of the layer, since the engine's copy
    // drives every table and summary read
    if (rst || take) begin
      scan_layer <= read_layer;
      scan_issued <= 5'd0;
      scan_returned <= 5'd0;
      scan_inflight <= 1'b0;
      scan_adding <= 1'b0;
      scan_bin1 <= 17'd0;
      scan_bin2 <= 19'd0;
    end else begin
      scan_inflight <= upd_mem_req & upd_mem_grant;
      if (upd_mem_req && upd_mem_grant) begin
        scan_issued <= scan_issued + 5'd1;
      end
      // the word is taken into a register first and its matching slots
      // added in the next cycle, since the buffer's output arrives late
      scan_adding <= scan_inflight;
      if (scan_inflight) begin
        scan_returned <= scan_returned + 5'd1;
        scan_word_index <= scan_returned;
        scan_word <= {mem_data[123:84], mem_data[81:42], mem_data[39:0]};
      end
      if (scan_adding) begin
        scan_bin1 <= word_bin1;
        scan_bin2 <= word_bin2;
      end
    end
  end

  // arithmetic

  logic [3:1][17:0] agree;
  logic [3:1][17:0] disagree;
  logic [3:1][17:0] count_base;
  logic [3:1][17:0] count_sum;
  logic [63:16]     bank_data;
  // state bits as written, not re-encoded by synthesis
  (* fsm_encoding = "none" *)
  logic [1:0]  beta;
  (* fsm_encoding = "none" *)
  logic [1:0]  limit_case;
  logic [10:0] log_agree;
  logic [10:0] log_disagree;
  logic [10:0] log_agree_third;
  logic [10:0] log_disagree_third;
  logic [10:0] lambda;
  logic [10:0] lambda_third;
  logic [21:0] constant_sum;
  logic [21:0] constant_term;
  logic        constant_subtract;
  logic [21:0] term_next;
  logic        subtract_next;
  logic [21:0] constant_operand;
  logic [21:0] constant_result;
  logic        constant_load;
  logic        constant_add;
  logic [40:0] work;
  logic [40:0] shifted;
  logic        multiplying;
  logic        dividing;
  logic [22:0] divisor;
  logic [26:0] wide_a;
  logic [26:0] wide_b;
  logic        wide_carry;
  logic [26:0] wide_sum;
  logic        fits;
  logic        quotient_overflow;
  logic [14:0] ratio;
  logic [16:0] ratio_triple;
  logic [16:0] partial;
  logic [16:0] partial_next;
  logic [26:0] product;
  logic [26:0] product_next;
  logic [14:0] factor_rounded;
  logic [11:0] factor_next;
  logic [6:0]  limit_next;
  logic        arithmetic_clk;

  logic        car_used;
  logic [11:0] factor_used;
  logic [6:0]  limit_used;
  logic [1:0]  pick;
  logic [17:0] log_input;
  logic [10:0] log_value;
  logic [1:0]  digit;
  logic [16:0] ratio_raw;
  logic [15:0] factor_raw;
  logic [7:0]  limit_raised;
  logic [11:0] factor_out;
  logic [6:0]  limit_out;
  logic        changed;

  always_comb begin
    car_used = layer_car[layer];
    factor_used = layer_factor[layer];
    limit_used = layer_limit[layer];
    pick = (beta == 2'd2) ? 2'd2 : 2'd1;
    divisor = (beta == 2'd2) ? {scan_bin2, 4'd0} : {2'd0, scan_bin1, 4'd0};

    // one log unit, four operands in turn
    case (step)
      6'd1: log_input = agree[pick];
      6'd2: log_input = disagree[pick];
      6'd3: log_input = agree[3];
      default: log_input = disagree[3];
    endcase
    log_value = log_fixed(log_input);

    // constant product terms, set up one step ahead: the bin's log ratio,
    // held through the product, then the third bin's, both times
    // 2839 = 2048 + 512 + 256 + 16 + 8 - 1
    subtract_next = 1'b0;
    case (step)
      6'd4: term_next = 22'(lambda) << 11;
      6'd5: term_next = 22'(lambda) << 9;
      6'd6: term_next = 22'(lambda) << 8;
      6'd7: term_next = 22'(lambda) << 4;
      6'd8: term_next = 22'(lambda) << 3;
      6'd9: begin
        term_next = 22'(lambda);
        subtract_next = 1'b1;
      end
      6'd25: term_next = 22'(lambda_third) << 11;
      6'd26: term_next = 22'(lambda_third) << 9;
      6'd27: term_next = 22'(lambda_third) << 8;
      6'd28: term_next = 22'(lambda_third) << 4;
      6'd29: term_next = 22'(lambda_third) << 3;
      6'd30: begin
        term_next = 22'(lambda_third);
        subtract_next = 1'b1;
      end
      default: term_next = 22'd0;
    endcase
    constant_load = step == 6'd5 || step == 6'd26;
    constant_add = (step >= 6'd6 && step <= 6'd10) || (step >= 6'd27 && step <= 6'd31);

    // the work register holds the bin's count, then the product with it
    // shifted in from the top, then the remainder over the quotient
    multiplying = step >= 6'd11 && step <= 6'd24;
    dividing = step >= 6'd26 && step <= 6'd43;
    shifted = (step == 6'd26) ? work : work << 1;
    if (multiplying) begin
      wide_a = work[40:14];
      wide_b = work[0] ? 27'(constant_sum) : 27'd0;
      wide_carry = 1'b0;
    end else if (dividing) begin
      wide_a = 27'(shifted[40:17]);
      wide_b = ~27'(divisor);
      wide_carry = 1'b1;
    end else begin
      wide_a = 27'(agree[pick]);
      wide_b = 27'(disagree[pick]);
      wide_carry = 1'b0;
    end
    fits = !wide_sum[26];

    // a quotient of 2^17 or more saturates
    ratio_raw = work[16:0];
    if (quotient_overflow || ratio_raw > 17'd16384) begin
      ratio_raw = 17'd16384;
    end else if (ratio_raw < 17'd1024) begin
      ratio_raw = 17'd1024;
    end

    // radix 4 on the factor, two bits a step from the top, set up one step ahead
    case (step)
      6'd45: digit = factor_used[11:10];
      6'd46: digit = factor_used[9:8];
      6'd47: digit = factor_used[7:6];
      6'd48: digit = factor_used[5:4];
      6'd49: digit = factor_used[3:2];
      default: digit = factor_used[1:0];
    endcase
    ratio_triple = 17'(ratio) + (17'(ratio) << 1);
    case (digit)
      2'd0: partial_next = 17'd0;
      2'd1: partial_next = 17'(ratio);
      2'd2: partial_next = 17'(ratio) << 1;
      default: partial_next = ratio_triple;
    endcase

    factor_raw = {1'b0, factor_rounded};
    if (factor_raw < 16'd16) begin
      factor_raw = 16'd16;
    end else if (factor_raw > 16'd4095) begin
      factor_raw = 16'd4095;
    end

    limit_raised = 8'(limit_used) + 8'd8;

    factor_out = (beta == 2'd0) ? factor_used : factor_next;
    limit_out = (limit_case == 2'd0) ? limit_used : limit_next;
    changed = factor_out != factor_used || limit_out != limit_used;

    for (int k = 1; k <= 3; k++) begin
      count_base[k] = (read_step <= 4'd5) ? agree[k] : disagree[k];
    end
  end

  // wide sums on the shared prefix adder

  always_comb begin
    for (int k = 1; k <= 3; k++) begin
      count_sum[k] = 18'(prefix_add(64'(count_base[k]), 64'(bank_data[16 * k +: 16]), 1'b0));
    end
    constant_operand = constant_subtract ? ~constant_term : constant_term;
    constant_result = 22'(prefix_add(64'(constant_sum), 64'(constant_operand), constant_subtract));
    wide_sum = 27'(sparse_add(64'(wide_a), 64'(wide_b), wide_carry));
    product_next = 27'(prefix_add(64'(product << 2), 64'(partial), 1'b0));
    // (product + 2048) >> 12
    factor_rounded = 15'(prefix_add(64'(product[26:12]), 64'd0, product[11]));
  end

  dmap_clock_gate u_cg_arithmetic (
    .clk     (clk),
    .en      (engine == RUN),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (arithmetic_clk)
  );

  // bank words are taken into a register before the sums, since the
  // counter banks' outputs arrive late
  always_ff @(posedge arithmetic_clk) begin
    bank_data <= upd_rd_data[63:16];
    if (reader == READER_READ) begin
      for (int k = 1; k <= 3; k++) begin
        if (read_step == 4'd0) begin
          agree[k] <= 18'd0;
          disagree[k] <= 18'd0;
        end else if (read_step >= 4'd2 && read_step <= 4'd5) begin
          agree[k] <= count_sum[k];
        end else if (read_step >= 4'd6) begin
          disagree[k] <= count_sum[k];
        end
      end
    end

    if (computing) begin
      case (step)
        6'd0: begin
          if (disagree[1] >= 18'd4 && agree[1] > disagree[1]) begin
            beta <= 2'd1;
          end else if (disagree[2] >= 18'd4 && agree[2] > disagree[2]) begin
            beta <= 2'd2;
          end else begin
            beta <= 2'd0;
          end
          if (disagree[3] != 18'd0 && agree[3] != 18'd0) begin
            limit_case <= 2'd1;
          end else if (disagree[3] == 18'd0 && agree[3] >= 18'd64) begin
            limit_case <= 2'd2;
          end else begin
            limit_case <= 2'd0;
          end
        end
        6'd1: log_agree <= log_value;
        6'd2: log_disagree <= log_value;
        6'd3: log_agree_third <= log_value;
        6'd4: log_disagree_third <= log_value;
        default: begin
        end
      endcase

      if (step == 6'd3) begin
        lambda <= log_agree - log_disagree;
      end
      if (step == 6'd5) begin
        lambda_third <= (log_agree_third > log_disagree_third) ? log_agree_third - log_disagree_third : 11'd0;
      end

      constant_term <= term_next;
      constant_subtract <= subtract_next;
      if (constant_load) begin
        constant_sum <= constant_term;
      end else if (constant_add) begin
        constant_sum <= constant_result;
      end

      // ratio = lambda * 2839 * count / (16 * bin total): shift and add,
      // then restoring division
      if (step == 6'd1) begin
        work <= {27'd0, wide_sum[13:0]};
      end else if (multiplying) begin
        work <= {1'b0, wide_sum, work[13:1]};
      end else if (step == 6'd26) begin
        quotient_overflow <= fits;
      end else if (dividing) begin
        work <= {fits ? wide_sum[23:0] : shifted[40:17], shifted[16:1], fits};
      end
      if (step == 6'd44) begin
        ratio <= ratio_raw[14:0];
      end

      partial <= partial_next;
      if (step == 6'd46) begin
        product <= 27'(partial);
      end else begin
        product <= product_next;
      end
      if (step == 6'd32) begin
        if (limit_case == 2'd1) begin
          limit_next <= (constant_sum[21:16] < 6'd32) ? 7'd32 : 7'(constant_sum[21:16]);
        end else begin
          limit_next <= (limit_raised > 8'd127) ? 7'd127 : limit_raised[6:0];
        end
      end
      if (step == 6'd52) begin
        factor_next <= factor_raw[11:0];
      end
      if (step == COMPUTE_LAST) begin
        upd_ctx <= {car_used, layer};
        upd_factor <= factor_out;
        upd_limit <= limit_out;
      end
    end
  end

  // table write and its count

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_we <= 1'b0;
      updates_count <= 16'd0;
    end else begin
      upd_we <= computing && step == COMPUTE_LAST && ctl_update_en && changed;
      if (upd_we && updates_count != 16'hFFFF) begin
        updates_count <= updates_count + 16'd1;
      end
    end
  end

endmodule
