// Carrier and code loop filter

module loop_filter #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                trk_clear,
  input  logic [LANES-1:0]    res_valid,
  input  logic [LANES*32-1:0] res_word,
  input  logic [LANES-1:0]    res_last,
  output logic [LANES-1:0]    res_ready,
  output logic [LANES-1:0]    loop_req,
  output logic [5:0]          loop_addr,
  output logic [63:0]         loop_wdata,
  output logic [63:0]         loop_wmask,
  input  logic [LANES-1:0]    loop_ack,
  output logic                page_write,
  output logic [7:0]          page_addr,
  output logic [31:0]         page_wdata,
  input  logic                page_write_ready,
  output logic                page_flip,
  input  logic                frame_done,
  input  logic                frame_has_epoch,
  input  logic [8:0]          frame_epoch_offset,
  input  logic [31:0]         frame_epoch_number,
  input  logic [31:0]         l1_if_rate,
  input  logic [31:0]         l2_if_rate,
  input  logic [9:0]          loop_gain,
  input  logic                discont,
  input  logic [15:0]         overrun_count_low
);

  localparam int CHANNELS = 5 * LANES;

  // Record positions of the lane's result stream
  localparam logic [3:0] POS_HEADER = 4'd0;
  localparam logic [3:0] POS_L1_RATE = 4'd1;
  localparam logic [3:0] POS_L1_CODE = 4'd2;
  localparam logic [3:0] POS_L1_IP = 4'd5;
  localparam logic [3:0] POS_L1_QP = 4'd6;
  localparam logic [3:0] POS_L2_IE = 4'd9;
  localparam logic [3:0] POS_L2_QE = 4'd10;
  localparam logic [3:0] POS_L2_IP = 4'd11;
  localparam logic [3:0] POS_L2_QP = 4'd12;
  localparam logic [3:0] POS_L2_IL = 4'd13;
  localparam logic [3:0] POS_L2_QL = 4'd14;

  localparam logic [7:0] DIVISOR = 8'd77;
  localparam logic [4:0] DIVIDE_STEPS = 5'd31;

  // Long additions are split into 16-bit halves over two cycles, with the
  // carry held in a flop, to keep every carry chain short at the slow corner.
  typedef enum logic [4:0] {
    IDLE,
    STREAM,
    DRAIN,
    CARRIER_SHIFT,
    CARRIER_LOW,
    CARRIER_HIGH,
    CODE_SHIFT,
    CODE_LOW,
    CODE_HIGH,
    DIVIDE,
    FINAL_LOW,
    FINAL_HIGH,
    LOOP_WRITE,
    WRITE_CARRIER,
    WRITE_CODE,
    HEADER,
    FLIP
  } state_t;

  typedef enum logic [2:0] {
    AIDING_IDLE,
    AIDING_HIGH,
    PRODUCT_LOW,
    PRODUCT_HIGH,
    DIVIDING
  } aiding_t;

  state_t              state;
  logic [1:0]          lane;
  logic [1:0]          last_lane;
  logic [1:0]          pick_lane;
  logic                pick_valid;
  logic                accept;
  logic [31:0]         stream_word;
  logic                stream_last;
  logic [3:0]          position;
  logic                word_valid;
  logic [3:0]          word_position;
  logic [31:0]         word;
  logic                record_dump;
  logic [25:0]         record_info;
  logic [4:0]          record_channel;
  logic [2:0]          record_slot;
  logic [7:0]          record_base;
  logic [4:0]          header_channel;
  logic [7:0]          header_base;
  logic [CHANNELS-1:0] header_select;
  logic [CHANNELS-1:0] record_select;
  logic [15:0]         prompt_high;
  logic                prompt_negative;
  logic [17:0]         carrier_error;
  logic [19:0]         code_error;
  logic [19:0]         code_term;
  logic                code_term_subtract;
  logic                code_term_valid;
  logic                code_term_first;
  logic [19:0]         term;
  logic                term_carry;
  logic [30:0]         l1_code_rate;
  aiding_t             aiding_phase;
  logic [31:0]         aiding;
  logic                aiding_carry;
  logic                aiding_negative;
  logic [16:0]         difference_low;
  logic [15:0]         difference_high;
  logic [37:0]         product_plus;
  logic [37:0]         product_minus;
  logic [19:0]         product_low;
  logic [18:0]         product_high;
  logic [6:0]          divide_remainder;
  logic [30:0]         divide_shift;
  logic [4:0]          divide_count;
  logic [7:0]          divide_trial;
  logic                divide_fit;
  logic [31:0]         quotient_term;
  logic [31:0]         carrier_shift;
  logic [32:0]         code_value;
  logic [31:0]         code_error_wide;
  logic [31:0]         code_error_shift;
  logic                tail_carry;
  logic [16:0]         tail_sum;
  logic [30:0]         code_rate;
  logic                loop_busy;
  logic [CHANNELS-1:0] due_mask;
  logic [CHANNELS-1:0] dumped_mask;
  logic [7:0]          due_count;
  logic [7:0]          dump_count;
  logic                epoch_done;
  logic                epoch_seen;
  logic [31:0]         epoch_number;
  logic [8:0]          epoch_offset;
  logic [7:0]          sequence_number;
  logic [3:0]          header_word;
  logic                flip_ready;
  logic                write_next;
  logic [7:0]          write_addr;
  logic [31:0]         write_data;
  logic [31:0]         due_word;

  // Pick the next lane with a record, round robin
  always_comb begin
    pick_valid = 1'b0;
    pick_lane = last_lane;
    for (int k = LANES; k >= 1; k--) begin
      if (res_valid[(32'(last_lane) + k) % LANES]) begin
        pick_valid = 1'b1;
        pick_lane = 2'((32'(last_lane) + k) % LANES);
      end
    end
  end

  // Select the streaming lane
  always_comb begin
    stream_word = '0;
    stream_last = 1'b0;
    accept = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      res_ready[i] = state == STREAM && lane == 2'(i);
      if (lane == 2'(i)) begin
        stream_word = res_word[32*i+:32];
        stream_last = res_last[i];
        accept = state == STREAM && res_valid[i];
      end
    end
  end

  assign loop_busy = |loop_req;
  assign flip_ready = epoch_done && due_count == dump_count && page_write_ready;

  // Sequence one record, the page header or a flip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      lane <= '0;
      last_lane <= '0;
      position <= '0;
      header_word <= '0;
    end else if (trk_clear) begin
      state <= IDLE;
      lane <= '0;
      last_lane <= '0;
      position <= '0;
      header_word <= '0;
    end else begin
      case (state)
        IDLE: begin
          position <= '0;
          header_word <= '0;
          if (pick_valid && page_write_ready) begin
            lane <= pick_lane;
            last_lane <= pick_lane;
            state <= STREAM;
          end else if (flip_ready) begin
            state <= HEADER;
          end
        end
        STREAM: begin
          if (accept) begin
            position <= position == 4'd15 ? position : position + 4'd1;
            if (stream_last) begin
              state <= record_dump ? DRAIN : IDLE;
            end
          end
        end
        DIVIDE: begin
          if (aiding_phase == DIVIDING && divide_count == 5'd0) begin
            state <= FINAL_LOW;
          end
        end
        LOOP_WRITE: begin
          if (!loop_busy) begin
            state <= WRITE_CARRIER;
          end
        end
        HEADER: begin
          header_word <= header_word + 4'd1;
          if (header_word == 4'd15) begin
            state <= FLIP;
          end
        end
        WRITE_CODE, FLIP: begin
          state <= IDLE;
        end
        default: begin
          state <= state_t'(state + 5'd1);
        end
      endcase
    end
  end

  // Register each accepted word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_position <= '0;
      word <= '0;
    end else begin
      word_valid <= accept && !trk_clear;
      if (accept) begin
        word_position <= position;
        word <= stream_word;
      end
    end
  end

  // Locate the record from its header
  assign header_channel = 5'(5 * 32'(lane) + 32'(word[26:24]));
  assign header_base = 8'(16 + 60 * 32'(lane) + 12 * 32'(word[26:24]));

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      header_select[c] = word[26:24] < 3'd5 && header_channel == 5'(c);
      record_select[c] = record_channel == 5'(c);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_dump <= 1'b0;
      record_info <= '0;
      record_channel <= '0;
      record_slot <= '0;
      record_base <= '0;
    end else if (word_valid && word_position == POS_HEADER) begin
      record_dump <= word[31];
      record_info <= {word[30:27], word[21:0]};
      record_channel <= header_channel;
      record_slot <= word[26:24];
      record_base <= header_base;
    end
  end

  // Collect the discriminator inputs
  // A magnitude is added or subtracted as the value or its complement, chosen
  // by its sign, and the term is registered before the accumulator.
  assign code_term_subtract = word[31] ^ (word_position == POS_L2_IL || word_position == POS_L2_QL);
  assign code_term = code_term_subtract ? ~word[19:0] : word[19:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prompt_high <= '0;
      prompt_negative <= 1'b0;
      carrier_error <= '0;
      l1_code_rate <= '0;
      term <= '0;
      term_carry <= 1'b0;
      code_term_valid <= 1'b0;
      code_term_first <= 1'b0;
      code_error <= '0;
    end else begin
      code_term_valid <= 1'b0;
      if (word_valid && record_dump) begin
        case (word_position)
          POS_L1_CODE: begin
            l1_code_rate <= word[30:0];
          end
          POS_L1_IP, POS_L2_IP: begin
            prompt_high <= word[17:2];
            prompt_negative <= word[31];
          end
          POS_L2_QP: begin
            // -QP saturates at +131,071 where QP is -131,072
            if (!prompt_negative) begin
              carrier_error <= word[17:0];
            end else if (word[17:0] == 18'h20000) begin
              carrier_error <= 18'h1FFFF;
            end else begin
              carrier_error <= -word[17:0];
            end
          end
          POS_L2_IE, POS_L2_QE, POS_L2_IL, POS_L2_QL: begin
            term <= code_term;
            term_carry <= code_term_subtract;
            code_term_valid <= 1'b1;
            code_term_first <= word_position == POS_L2_IE;
          end
          default: begin
          end
        endcase
      end
      if (code_term_valid) begin
        code_error <= (code_term_first ? 20'd0 : code_error) + term + 20'(term_carry);
      end
    end
  end

  // Form the L1 aiding difference and 60 times its magnitude
  // For a negative difference d the operands swap, so 4d - 64d gives 60|d|
  // without a separate negation.
  assign difference_low = {1'b0, word[15:0]} + {1'b0, ~l1_if_rate[15:0]} + 17'd1;
  assign difference_high = aiding[31:16] + ~l1_if_rate[31:16] + 16'(aiding_carry);
  assign product_plus = aiding[31] ? {{4{aiding[31]}}, aiding, 2'd0} : {aiding, 6'd0};
  assign product_minus = aiding[31] ? {aiding, 6'd0} : {{4{aiding[31]}}, aiding, 2'd0};
  assign product_low = {1'b0, product_plus[18:0]} + {1'b0, ~product_minus[18:0]} + 20'd1;
  assign product_high = product_plus[37:19] + ~product_minus[37:19] + 19'(aiding_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aiding_phase <= AIDING_IDLE;
      aiding_carry <= 1'b0;
      aiding_negative <= 1'b0;
    end else if (trk_clear) begin
      aiding_phase <= AIDING_IDLE;
    end else if (word_valid && record_dump && word_position == POS_L1_RATE) begin
      aiding_carry <= difference_low[16];
      aiding_phase <= AIDING_HIGH;
    end else begin
      case (aiding_phase)
        AIDING_HIGH: begin
          aiding_phase <= PRODUCT_LOW;
        end
        PRODUCT_LOW: begin
          aiding_carry <= product_low[19];
          aiding_negative <= aiding[31];
          aiding_phase <= PRODUCT_HIGH;
        end
        PRODUCT_HIGH: begin
          aiding_phase <= DIVIDING;
        end
        DIVIDING: begin
          if (state == FINAL_HIGH) begin
            aiding_phase <= AIDING_IDLE;
          end
        end
        default: begin
          aiding_phase <= AIDING_IDLE;
        end
      endcase
    end
  end

  // Divide by 77, one quotient bit a step
  // The product is below 2^37, so its top six bits are below 77 and preload
  // the remainder, leaving 31 steps.
  assign divide_trial = {divide_remainder, divide_shift[30]};
  assign divide_fit = divide_trial >= DIVISOR;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_remainder <= '0;
      divide_shift <= '0;
      divide_count <= '0;
    end else if (trk_clear) begin
      divide_count <= '0;
    end else if (aiding_phase == PRODUCT_LOW) begin
      divide_shift[18:0] <= product_low[18:0];
    end else if (aiding_phase == PRODUCT_HIGH) begin
      divide_remainder <= product_high[18:12];
      divide_shift[30:19] <= product_high[11:0];
      divide_count <= DIVIDE_STEPS;
    end else if (divide_count != 5'd0) begin
      divide_remainder <= divide_fit ? 7'(divide_trial - DIVISOR) : divide_trial[6:0];
      divide_shift <= {divide_shift[29:0], divide_fit};
      divide_count <= divide_count - 5'd1;
    end
  end

  // Add in halves for the tail of a dump
  assign code_error_wide = {{12{code_error[19]}}, code_error};
  assign code_error_shift = code_error_wide << loop_gain[9:5];
  assign quotient_term = aiding_negative ? ~{1'b0, divide_shift} : {1'b0, divide_shift};

  always_comb begin
    case (state)
      CARRIER_LOW: tail_sum = {1'b0, carrier_shift[15:0]} + {1'b0, l2_if_rate[15:0]};
      CARRIER_HIGH: tail_sum = {1'b0, carrier_shift[31:16]} + {1'b0, l2_if_rate[31:16]} + 17'(tail_carry);
      CODE_LOW: tail_sum = {1'b0, code_value[15:0]} + {1'b0, l1_code_rate[15:0]};
      FINAL_LOW: tail_sum = {1'b0, carrier_shift[15:0]} + {1'b0, quotient_term[15:0]} + 17'(aiding_negative);
      FINAL_HIGH: tail_sum = {1'b0, carrier_shift[31:16]} + {1'b0, quotient_term[31:16]} + 17'(tail_carry);
      default: tail_sum = '0;
    endcase
  end

  // Sum the aiding difference, the loop terms and the IF rate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aiding <= '0;
      carrier_shift <= '0;
      code_value <= '0;
      tail_carry <= 1'b0;
    end else begin
      tail_carry <= tail_sum[16];
      if (word_valid && record_dump && word_position == POS_L1_RATE) begin
        aiding <= {word[31:16], difference_low[15:0]};
      end else if (aiding_phase == AIDING_HIGH) begin
        aiding[31:16] <= difference_high;
      end
      case (state)
        CARRIER_SHIFT: begin
          carrier_shift <= {{14{carrier_error[17]}}, carrier_error} << loop_gain[4:0];
        end
        CARRIER_LOW: begin
          carrier_shift[15:0] <= tail_sum[15:0];
        end
        CARRIER_HIGH: begin
          carrier_shift[31:16] <= tail_sum[15:0];
        end
        CODE_SHIFT: begin
          code_value <= {code_error_shift[31], code_error_shift};
        end
        CODE_LOW: begin
          code_value[15:0] <= tail_sum[15:0];
        end
        CODE_HIGH: begin
          code_value[32:16] <= code_value[32:16] + {2'd0, l1_code_rate[30:16]} + 17'(tail_carry);
        end
        FINAL_LOW: begin
          aiding[15:0] <= tail_sum[15:0];
        end
        FINAL_HIGH: begin
          aiding[31:16] <= tail_sum[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Clamp the code rate
  always_comb begin
    if (code_value[32]) begin
      code_rate = '0;
    end else if (code_value[31]) begin
      code_rate = '1;
    end else begin
      code_rate = code_value[30:0];
    end
  end

  // Write word 11 of the lane's context
  // A record marked disabled leaves the context alone, because the host owns
  // an idle channel's control words.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_req <= '0;
      loop_addr <= '0;
      loop_wdata <= '0;
    end else if (trk_clear) begin
      loop_req <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (state == LOOP_WRITE && !loop_busy && lane == 2'(i)) begin
          loop_req[i] <= !record_info[25];
        end else if (loop_ack[i]) begin
          loop_req[i] <= 1'b0;
        end
      end
      if (state == LOOP_WRITE && !loop_busy) begin
        loop_addr <= 6'd12 * {3'd0, record_slot} + 6'd11;
        loop_wdata <= {1'b0, code_rate, aiding};
      end
    end
  end

  assign loop_wmask = {1'b0, {63{1'b1}}};

  // Count due channels and written dumps
  // The frame tag is followed up to the cycle before frame_done, because the
  // scheduler loads the next frame's tag in that cycle when frames run back to
  // back. It is then held until the flip.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_mask <= '0;
      dumped_mask <= '0;
      due_count <= '0;
      dump_count <= '0;
      epoch_done <= 1'b0;
      epoch_seen <= 1'b0;
      epoch_number <= '0;
      epoch_offset <= '0;
      sequence_number <= '0;
    end else if (trk_clear) begin
      due_mask <= '0;
      dumped_mask <= '0;
      due_count <= '0;
      dump_count <= '0;
      epoch_done <= 1'b0;
      epoch_seen <= 1'b0;
      sequence_number <= '0;
    end else if (state == FLIP) begin
      due_mask <= '0;
      dumped_mask <= '0;
      due_count <= '0;
      dump_count <= '0;
      epoch_done <= 1'b0;
      epoch_seen <= 1'b0;
      sequence_number <= sequence_number + 8'd1;
    end else begin
      if (word_valid && word_position == POS_HEADER && !word[31] && (header_select & ~due_mask) != '0) begin
        due_mask <= due_mask | header_select;
        due_count <= due_count + 8'd1;
      end
      if (state == WRITE_CODE && (record_select & due_mask & ~dumped_mask) != '0) begin
        dumped_mask <= dumped_mask | record_select;
        dump_count <= dump_count + 8'd1;
      end
      if (frame_done && epoch_seen) begin
        epoch_done <= 1'b1;
      end
      if (!epoch_done && !frame_done) begin
        epoch_seen <= frame_has_epoch;
        epoch_number <= frame_epoch_number;
        epoch_offset <= frame_epoch_offset;
      end
    end
  end

  // Choose the page write of this cycle
  assign due_word = 32'(due_mask);

  always_comb begin
    write_next = 1'b0;
    write_addr = record_base;
    write_data = word;
    if (state == HEADER) begin
      write_next = 1'b1;
      write_addr = {4'd0, header_word};
      case (header_word)
        4'd0: write_data = epoch_number;
        4'd1: write_data = {8'd0, due_count, dump_count, sequence_number};
        4'd2: write_data = {23'd0, epoch_offset};
        4'd3: write_data = {overrun_count_low, 15'd0, discont};
        4'd4: write_data = due_word;
        default: write_data = '0;
      endcase
    end else if (state == CODE_SHIFT) begin
      write_next = 1'b1;
      write_addr = record_base + 8'd11;
      write_data = {carrier_error[17:2], code_error[19:4]};
    end else if (state == WRITE_CARRIER) begin
      write_next = 1'b1;
      write_addr = record_base + 8'd7;
      write_data = loop_wdata[31:0];
    end else if (state == WRITE_CODE) begin
      write_next = 1'b1;
      write_addr = record_base + 8'd8;
      write_data = {1'b0, loop_wdata[62:32]};
    end else if (word_valid && !record_dump && word_position != POS_HEADER && word_position <= 4'd6) begin
      write_next = 1'b1;
      write_addr = record_base + {4'd0, word_position};
      write_data = word;
    end else if (word_valid && record_dump && word_position == POS_L1_RATE) begin
      write_next = 1'b1;
      write_addr = record_base;
      write_data = {!record_info[25], record_info[25:22], 5'd0, record_info[21:0]};
    end else if (word_valid && record_dump && word_position == POS_L1_QP) begin
      write_next = 1'b1;
      write_addr = record_base + 8'd10;
      write_data = {prompt_high, word[17:2]};
    end else if (word_valid && record_dump && word_position == POS_L2_QP) begin
      write_next = 1'b1;
      write_addr = record_base + 8'd9;
      write_data = {prompt_high, word[17:2]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_write <= 1'b0;
      page_addr <= '0;
      page_wdata <= '0;
      page_flip <= 1'b0;
    end else begin
      page_write <= write_next && !trk_clear;
      page_addr <= write_addr;
      page_wdata <= write_data;
      page_flip <= state == FLIP && !trk_clear;
    end
  end

endmodule
