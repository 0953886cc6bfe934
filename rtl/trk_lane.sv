// Tracking lane

// The lane index is kept for the instance's parameter list and is not used inside
/* verilator lint_off UNUSEDPARAM */
module trk_lane #(
  parameter int LANE = 0
) (
/* verilator lint_on UNUSEDPARAM */
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        trk_clear,
  input  logic [31:0] bus_l1_word,
  input  logic [31:0] bus_l2_word,
  input  logic [1:0]  bus_pair,
  input  logic        bus_valid,
  input  logic        slot_start,
  input  logic [2:0]  slot_channel,
  input  logic        store_start,
  input  logic        frame_has_epoch,
  input  logic [8:0]  frame_epoch_offset,
  // Only the low half of the epoch number reaches the records
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] frame_epoch_number,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]  ch_enable,
  input  logic [4:0]  ch_arm,
  input  logic [79:0] ch_start_epoch,
  input  logic [23:0] w_thresh,
  output logic [4:0]  ch_busy,
  output logic [4:0]  arm_missed,
  output logic        record_lost,
  input  logic        host_req,
  input  logic        host_write,
  input  logic [5:0]  host_addr,
  input  logic [63:0] host_wdata,
  input  logic [63:0] host_wmask,
  output logic        host_ack,
  output logic [63:0] host_rdata,
  input  logic        loop_req,
  input  logic [5:0]  loop_addr,
  input  logic [63:0] loop_wdata,
  input  logic [63:0] loop_wmask,
  output logic        loop_ack,
  output logic        res_valid,
  output logic [31:0] res_word,
  output logic        res_last,
  input  logic        res_ready,
  input  logic        bist_en,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_wmask,
  output logic [63:0] bist_rdata
);

  localparam logic [3:0] LATCH_LAST = 4'd6;
  localparam logic [3:0] DUMP_LAST = 4'd14;

  logic         datapath_clk;

  // Context engine
  logic         load_valid;
  logic [3:0]   load_index;
  logic [63:0]  load_data;
  logic         load_done;
  logic         active;
  logic [2:0]   channel;
  logic         channel_enabled;
  logic         dump_only;
  logic [635:0] load_mask;
  logic [635:0] load_value;
  logic [639:0] store_vector;
  logic [63:0]  rates_l1;
  logic [62:0]  rates_l2;

  // Slot setup
  logic         slot_arm;
  logic [15:0]  slot_start_epoch;
  logic [15:0]  epoch_number;
  logic [15:0]  epoch_difference;
  logic         epoch_match;
  logic         epoch_past;
  logic [7:0]   epoch_pair;
  logic         epoch_odd;

  // Stage 1 and channel control
  logic [7:0]   pair_l1;
  logic [7:0]   pair_l2;
  logic         valid;
  logic [7:0]   pair_count;
  logic         started;
  logic         dump_pending;
  logic [5:0]   prn;
  logic         weight_mode;
  logic         armed_wait;
  logic         run;
  logic         advance;
  logic         latch_now;
  logic         dump_due;
  logic         dump_now;
  logic         dump_strobe;
  logic         dump_only_strobe;

  // Pipeline flags
  logic         valid_products;
  logic         close_products;
  logic         dump_products;
  logic         valid_sums;
  logic         close_sums;
  logic         dump_sums;
  logic         close_final;
  logic         dump_final;
  logic         dump_integrators;

  // Datapath
  logic [31:0]  carrier_l1_phase;
  logic [31:0]  carrier_l1_phase_odd;
  logic [3:0]   carrier_l1_quadrant;
  logic [31:0]  carrier_l2_phase;
  logic [31:0]  carrier_l2_phase_odd;
  logic [3:0]   carrier_l2_quadrant;
  logic         code_l1_step;
  logic         code_l1_step_first;
  logic [31:0]  code_l1_phase;
  logic [31:0]  code_l1_phase_odd;
  logic [3:0]   code_l1_history;
  logic [1:0]   code_l1_early;
  logic [1:0]   code_l1_prompt;
  logic [1:0]   code_l1_late;
  logic         code_l2_step;
  logic         code_l2_step_first;
  logic [31:0]  code_l2_phase;
  logic [31:0]  code_l2_phase_odd;
  logic [3:0]   code_l2_history;
  logic [1:0]   code_l2_early;
  logic [1:0]   code_l2_prompt;
  logic [1:0]   code_l2_late;
  logic [79:0]  pcode_l1_state;
  logic [23:0]  pcode_l1_position;
  logic [23:0]  pcode_l1_position_stepped;
  logic         pcode_l1_chip;
  logic         pcode_l1_chip_stepped;
  logic [79:0]  pcode_l2_state;
  logic [23:0]  pcode_l2_position;
  logic [23:0]  pcode_l2_position_stepped;
  logic         pcode_l2_chip;
  logic         pcode_l2_chip_stepped;
  logic [53:0]  sums_l1;
  logic [8:0]   prompt_next_l1;
  logic [53:0]  sums_l2;
  logic         close;
  logic [5:0]   window_counter;
  logic [215:0] integrators;
  logic [1:0]   overflow;

  // Records
  logic [23:0]  latch_position_l1;
  logic [23:0]  latch_position_l2;
  logic [25:0]  latch_header;
  logic [1:0]   latch_overflow;
  logic [2:0]   latch_delay;
  logic [31:0]  latch_carrier_l1;
  logic [31:0]  latch_carrier_l2;
  logic [31:0]  latch_code_l1;
  logic [31:0]  latch_code_l2;
  logic [23:0]  latch_generator_l1;
  logic [23:0]  latch_generator_l2;
  logic [307:0] dump_new;
  logic [307:0] dump_head;
  logic [307:0] dump_tail;
  logic [28:0]  dump_header;
  logic [31:0]  dump_carrier_rate;
  logic [30:0]  dump_code_rate;
  logic [215:0] dump_integrators_q;
  logic         dump_head_clk;
  logic         dump_tail_clk;
  logic         dump_head_load;
  logic         dump_tail_load;
  logic         latch_full;
  logic         dump_head_full;
  logic         dump_tail_full;
  logic         dump_taken;
  logic         latch_capture;
  logic         dump_capture;
  logic [3:0]   send_index;
  logic         send_kind;
  logic         send_dump;
  logic [31:0]  latch_word;
  logic [31:0]  dump_word;

  // Gate the datapath clock outside working slots
  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (active || trk_clear),
    .test_enable (test_mode),
    .gated_clk   (datapath_clk)
  );

  lane_ctx u_ctx (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .trk_clear       (trk_clear),
    .slot_start      (slot_start),
    .slot_channel    (slot_channel),
    .store_start     (store_start),
    .ch_enable       (ch_enable),
    .store_vector    (store_vector),
    .load_valid      (load_valid),
    .load_index      (load_index),
    .load_data       (load_data),
    .load_done       (load_done),
    .active          (active),
    .channel         (channel),
    .channel_enabled (channel_enabled),
    .dump_only       (dump_only),
    .ch_busy         (ch_busy),
    .host_req        (host_req),
    .host_write      (host_write),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_wmask      (host_wmask),
    .host_ack        (host_ack),
    .host_rdata      (host_rdata),
    .loop_req        (loop_req),
    .loop_addr       (loop_addr),
    .loop_wdata      (loop_wdata),
    .loop_wmask      (loop_wmask),
    .loop_ack        (loop_ack),
    .bist_en         (bist_en),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_wmask      (bist_wmask),
    .bist_rdata      (bist_rdata)
  );

  // Spread each loaded word over the state vector
  for (genvar b = 0; b < 636; b++) begin : g_load
    assign load_mask[b] = load_valid && load_index == 4'(b / 64);
    assign load_value[b] = load_data[b % 64];
  end

  // Hold the rates of the control-owned words
  always_ff @(posedge datapath_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rates_l1 <= '0;
      rates_l2 <= '0;
    end else if (load_valid && load_index == 4'd10) begin
      rates_l1 <= load_data;
    end else if (load_valid && load_index == 4'd11) begin
      rates_l2 <= load_data[62:0];
    end
  end

  assign weight_mode = rates_l1[63];

  // Assemble the lane-owned state vector
  assign store_vector[31:0] = carrier_l1_phase;
  assign store_vector[63:32] = carrier_l2_phase;
  assign store_vector[95:64] = code_l1_phase;
  assign store_vector[127:96] = code_l2_phase;
  assign store_vector[207:128] = pcode_l1_state;
  assign store_vector[287:208] = pcode_l2_state;
  assign store_vector[341:288] = sums_l1;
  assign store_vector[395:342] = sums_l2;
  assign store_vector[611:396] = integrators;
  assign store_vector[616:612] = window_counter[4:0];
  assign store_vector[618:617] = overflow;
  assign store_vector[619] = dump_pending;
  assign store_vector[625:620] = prn;
  assign store_vector[629:626] = code_l1_history;
  assign store_vector[633:630] = code_l2_history;
  assign store_vector[634] = started;
  assign store_vector[635] = window_counter[5];
  assign store_vector[639:636] = 4'd0;

  // Capture the channel's arm setting at slot start
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_arm <= 1'b0;
      slot_start_epoch <= '0;
    end else if (slot_start) begin
      slot_arm <= ch_arm[slot_channel];
      slot_start_epoch <= ch_start_epoch[16*slot_channel +: 16];
    end
  end

  // Compare the frame's epoch with the start epoch
  assign epoch_number = frame_epoch_number[15:0];
  assign epoch_difference = epoch_number - slot_start_epoch;
  assign epoch_match = frame_has_epoch && epoch_number == slot_start_epoch;
  assign epoch_past = $signed(epoch_difference) >= 16'sd0;
  assign epoch_pair = frame_epoch_offset[8:1];
  assign epoch_odd = frame_epoch_offset[0];

  // Register the pair of samples that the bus selects
  always_ff @(posedge datapath_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pair_l1 <= '0;
      pair_l2 <= '0;
      valid <= 1'b0;
      pair_count <= '0;
    end else if (trk_clear) begin
      valid <= 1'b0;
      pair_count <= '0;
    end else begin
      pair_l1 <= bus_l1_word[8*bus_pair +: 8];
      pair_l2 <= bus_l2_word[8*bus_pair +: 8];
      valid <= bus_valid;
      pair_count <= valid ? pair_count + 8'd1 : 8'd0;
    end
  end

  // Run unless armed and waiting for the start pair
  assign armed_wait = slot_arm && !started;
  assign run = channel_enabled && (!armed_wait || (epoch_match && pair_count >= epoch_pair));
  assign advance = valid && run;
  assign latch_now = advance && frame_has_epoch && pair_count == epoch_pair;

  // Dump at the first close at or after the epoch pair
  assign dump_due = dump_pending || latch_now;
  assign dump_now = advance && close && dump_due;
  assign dump_only_strobe = load_done && dump_only;
  assign dump_strobe = dump_integrators || dump_only_strobe;

  always_ff @(posedge datapath_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      started <= 1'b0;
      dump_pending <= 1'b0;
      prn <= '0;
    end else if (load_valid) begin
      started <= load_mask[634] ? load_value[634] : started;
      dump_pending <= load_mask[619] ? load_value[619] : dump_pending;
      prn <= (prn & ~load_mask[625:620]) | (load_value[625:620] & load_mask[625:620]);
    end else if (dump_only_strobe) begin
      dump_pending <= 1'b0;
    end else if (advance) begin
      started <= started || armed_wait;
      dump_pending <= dump_due && !close;
    end
  end

  // Carry the close and dump flags down the pipeline
  always_ff @(posedge datapath_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_products <= 1'b0;
      close_products <= 1'b0;
      dump_products <= 1'b0;
      valid_sums <= 1'b0;
      close_sums <= 1'b0;
      dump_sums <= 1'b0;
      close_final <= 1'b0;
      dump_final <= 1'b0;
      dump_integrators <= 1'b0;
    end else if (trk_clear) begin
      valid_products <= 1'b0;
      close_products <= 1'b0;
      dump_products <= 1'b0;
      valid_sums <= 1'b0;
      close_sums <= 1'b0;
      dump_sums <= 1'b0;
      close_final <= 1'b0;
      dump_final <= 1'b0;
      dump_integrators <= 1'b0;
    end else begin
      valid_products <= advance;
      close_products <= advance && close;
      dump_products <= dump_now;
      valid_sums <= valid_products;
      close_sums <= close_products;
      dump_sums <= dump_products;
      close_final <= close_sums;
      dump_final <= dump_sums;
      dump_integrators <= dump_final;
    end
  end

  carrier_nco u_carrier_l1 (
    .clk        (datapath_clk),
    .rst_n      (core_rst_n),
    .load       (load_valid),
    .load_mask  (load_mask[31:0]),
    .load_value (load_value[31:0]),
    .rate       (rates_l1[31:0]),
    .advance    (advance),
    .phase      (carrier_l1_phase),
    .phase_odd  (carrier_l1_phase_odd),
    .quadrant   (carrier_l1_quadrant)
  );

  carrier_nco u_carrier_l2 (
    .clk        (datapath_clk),
    .rst_n      (core_rst_n),
    .load       (load_valid),
    .load_mask  (load_mask[63:32]),
    .load_value (load_value[63:32]),
    .rate       (rates_l2[31:0]),
    .advance    (advance),
    .phase      (carrier_l2_phase),
    .phase_odd  (carrier_l2_phase_odd),
    .quadrant   (carrier_l2_quadrant)
  );

  code_nco u_code_l1 (
    .clk                (datapath_clk),
    .rst_n              (core_rst_n),
    .load               (load_valid),
    .phase_load_mask    (load_mask[95:64]),
    .phase_load_value   (load_value[95:64]),
    .history_load_mask  (load_mask[629:626]),
    .history_load_value (load_value[629:626]),
    .rate               (rates_l1[62:32]),
    .advance            (advance),
    .chip               (pcode_l1_chip),
    .chip_stepped       (pcode_l1_chip_stepped),
    .step               (code_l1_step),
    .step_first         (code_l1_step_first),
    .phase              (code_l1_phase),
    .phase_odd          (code_l1_phase_odd),
    .history            (code_l1_history),
    .early              (code_l1_early),
    .prompt             (code_l1_prompt),
    .late               (code_l1_late)
  );

  code_nco u_code_l2 (
    .clk                (datapath_clk),
    .rst_n              (core_rst_n),
    .load               (load_valid),
    .phase_load_mask    (load_mask[127:96]),
    .phase_load_value   (load_value[127:96]),
    .history_load_mask  (load_mask[633:630]),
    .history_load_value (load_value[633:630]),
    .rate               (rates_l2[62:32]),
    .advance            (advance),
    .chip               (pcode_l2_chip),
    .chip_stepped       (pcode_l2_chip_stepped),
    .step               (code_l2_step),
    .step_first         (code_l2_step_first),
    .phase              (code_l2_phase),
    .phase_odd          (code_l2_phase_odd),
    .history            (code_l2_history),
    .early              (code_l2_early),
    .prompt             (code_l2_prompt),
    .late               (code_l2_late)
  );

  pcode_gen u_pcode_l1 (
    .clk              (datapath_clk),
    .rst_n            (core_rst_n),
    .load             (load_valid),
    .load_mask        (load_mask[207:128]),
    .load_value       (load_value[207:128]),
    .step             (code_l1_step),
    .state            (pcode_l1_state),
    .position         (pcode_l1_position),
    .position_stepped (pcode_l1_position_stepped),
    .chip             (pcode_l1_chip),
    .chip_stepped     (pcode_l1_chip_stepped)
  );

  pcode_gen u_pcode_l2 (
    .clk              (datapath_clk),
    .rst_n            (core_rst_n),
    .load             (load_valid),
    .load_mask        (load_mask[287:208]),
    .load_value       (load_value[287:208]),
    .step             (code_l2_step),
    .state            (pcode_l2_state),
    .position         (pcode_l2_position),
    .position_stepped (pcode_l2_position_stepped),
    .chip             (pcode_l2_chip),
    .chip_stepped     (pcode_l2_chip_stepped)
  );

  correlator u_corr_l1 (
    .clk            (datapath_clk),
    .rst_n          (core_rst_n),
    .load           (load_valid),
    .load_mask      (load_mask[341:288]),
    .load_value     (load_value[341:288]),
    .pair_samples   (pair_l1),
    .advance        (advance),
    .quadrant       (carrier_l1_quadrant),
    .early          (code_l1_early),
    .prompt         (code_l1_prompt),
    .late           (code_l1_late),
    .products_valid (valid_products),
    .accumulate     (valid_sums),
    .restart        (close_final),
    .sums           (sums_l1),
    .prompt_next    (prompt_next_l1)
  );

  correlator u_corr_l2 (
    .clk            (datapath_clk),
    .rst_n          (core_rst_n),
    .load           (load_valid),
    .load_mask      (load_mask[395:342]),
    .load_value     (load_value[395:342]),
    .pair_samples   (pair_l2),
    .advance        (advance),
    .quadrant       (carrier_l2_quadrant),
    .early          (code_l2_early),
    .prompt         (code_l2_prompt),
    .late           (code_l2_late),
    .products_valid (valid_products),
    .accumulate     (valid_sums),
    .restart        (close_final),
    .sums           (sums_l2),
    /* verilator lint_off PINCONNECTEMPTY */
    .prompt_next    ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  window_close u_close (
    .clk                   (datapath_clk),
    .rst_n                 (core_rst_n),
    .load                  (load_valid),
    .counter_load_mask     ({load_mask[635], load_mask[616:612]}),
    .counter_load_value    ({load_value[635], load_value[616:612]}),
    .integrator_load_mask  (load_mask[611:396]),
    .integrator_load_value (load_value[611:396]),
    .overflow_load_mask    (load_mask[618:617]),
    .overflow_load_value   (load_value[618:617]),
    .advance               (advance),
    .step                  (code_l2_step),
    .close                 (close),
    .close_now             (close_final),
    .sums                  ({sums_l2, sums_l1}),
    .prompt_next           (prompt_next_l1),
    .weight_mode           (weight_mode),
    .w_thresh              (w_thresh),
    .dump_clear            (dump_strobe),
    .counter               (window_counter),
    .integrators           (integrators),
    .overflow              (overflow)
  );

  // Take the generator states at the epoch sample
  assign latch_position_l1 = epoch_odd && code_l1_step_first ? pcode_l1_position_stepped : pcode_l1_position;
  assign latch_position_l2 = epoch_odd && code_l2_step_first ? pcode_l2_position_stepped : pcode_l2_position;

  // Capture the records, dropping one that finds its buffer full
  // Dump records queue in two entries. The head is sent, and the second entry
  // moves up in the cycle that the head's last word is taken.
  assign latch_capture = latch_now && !latch_full;
  assign dump_taken = res_valid && res_ready && res_last && send_dump;
  assign dump_capture = dump_strobe && (!(dump_head_full && dump_tail_full) || dump_taken);

  // Take the latch record's overflow flags three cycles later, once the
  // closes of the pairs before the epoch pair have reached the flags
  always_ff @(posedge datapath_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      latch_delay <= '0;
      latch_overflow <= '0;
    end else if (trk_clear) begin
      latch_delay <= '0;
    end else begin
      latch_delay <= {latch_delay[1:0], latch_capture};
      if (latch_delay[2]) begin
        latch_overflow <= overflow;
      end
    end
  end

  always_ff @(posedge datapath_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      latch_header <= '0;
      latch_carrier_l1 <= '0;
      latch_carrier_l2 <= '0;
      latch_code_l1 <= '0;
      latch_code_l2 <= '0;
      latch_generator_l1 <= '0;
      latch_generator_l2 <= '0;
    end else if (latch_capture) begin
      latch_header <= {weight_mode, channel, prn, epoch_number};
      latch_carrier_l1 <= epoch_odd ? carrier_l1_phase_odd : carrier_l1_phase;
      latch_carrier_l2 <= epoch_odd ? carrier_l2_phase_odd : carrier_l2_phase;
      latch_code_l1 <= epoch_odd ? code_l1_phase_odd : code_l1_phase;
      latch_code_l2 <= epoch_odd ? code_l2_phase_odd : code_l2_phase;
      latch_generator_l1 <= latch_position_l1;
      latch_generator_l2 <= latch_position_l2;
    end
  end

  assign dump_new = {dump_only, overflow, weight_mode, channel, prn, epoch_number,
                     rates_l1[31:0], rates_l1[62:32], integrators};
  assign {dump_header, dump_carrier_rate, dump_code_rate, dump_integrators_q} = dump_head;

  // Each entry's clock runs only in cycles that write it, so neither entry
  // needs a hold multiplexer. The head takes the second entry when the head's
  // last word is taken and the second entry is full, else the new record; the
  // second entry takes only new records.
  assign dump_head_load = (dump_taken && dump_tail_full) || (dump_capture && (!dump_head_full || dump_taken));
  assign dump_tail_load = dump_capture && dump_head_full && (!dump_taken || dump_tail_full);

  clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (dump_head_load),
    .test_enable (test_mode),
    .gated_clk   (dump_head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (core_clk),
    .enable      (dump_tail_load),
    .test_enable (test_mode),
    .gated_clk   (dump_tail_clk)
  );

  always_ff @(posedge dump_head_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dump_head <= '0;
    end else begin
      dump_head <= dump_taken && dump_tail_full ? dump_tail : dump_new;
    end
  end

  always_ff @(posedge dump_tail_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dump_tail <= '0;
    end else begin
      dump_tail <= dump_new;
    end
  end

  // Report an armed channel that missed its start epoch
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      arm_missed <= '0;
      record_lost <= 1'b0;
    end else begin
      arm_missed <= '0;
      if (load_done && channel_enabled && armed_wait && !epoch_match && epoch_past) begin
        arm_missed[channel] <= 1'b1;
      end
      record_lost <= (latch_now && latch_full) || (dump_strobe && !dump_capture);
    end
  end

  // Send the latch record before the dump record
  assign send_dump = send_index == 4'd0 ? !latch_full : send_kind;
  assign res_valid = send_dump ? dump_head_full : latch_full;
  assign res_last = send_dump ? send_index == DUMP_LAST : send_index == LATCH_LAST;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      latch_full <= 1'b0;
      dump_head_full <= 1'b0;
      dump_tail_full <= 1'b0;
      send_index <= '0;
      send_kind <= 1'b0;
    end else if (trk_clear) begin
      latch_full <= 1'b0;
      dump_head_full <= 1'b0;
      dump_tail_full <= 1'b0;
      send_index <= '0;
      send_kind <= 1'b0;
    end else begin
      if (latch_delay[2]) begin
        latch_full <= 1'b1;
      end else if (res_valid && res_ready && res_last && !send_dump) begin
        latch_full <= 1'b0;
      end
      dump_head_full <= dump_capture || dump_tail_full || (dump_head_full && !dump_taken);
      dump_tail_full <= dump_head_full && (dump_tail_full ? !dump_taken
                                                          : dump_capture && !dump_taken);
      if (res_valid && res_ready) begin
        send_index <= res_last ? 4'd0 : send_index + 4'd1;
        send_kind <= send_dump;
      end
    end
  end

  // Select the word to send
  always_comb begin
    case (send_index)
      4'd0:    latch_word = {2'b00, latch_overflow, latch_header[25:22], 2'b00, latch_header[21:0]};
      4'd1:    latch_word = latch_carrier_l1;
      4'd2:    latch_word = latch_carrier_l2;
      4'd3:    latch_word = latch_code_l1;
      4'd4:    latch_word = latch_code_l2;
      4'd5:    latch_word = {4'd0, latch_generator_l1[23:12], 4'd0, latch_generator_l1[11:0]};
      default: latch_word = {4'd0, latch_generator_l2[23:12], 4'd0, latch_generator_l2[11:0]};
    endcase
  end

  always_comb begin
    case (send_index)
      4'd0:    dump_word = {1'b1, dump_header[28:22], 2'b00, dump_header[21:0]};
      4'd1:    dump_word = dump_carrier_rate;
      4'd2:    dump_word = {1'b0, dump_code_rate};
      default: dump_word = '0;
    endcase
    for (int k = 0; k < 12; k++) begin
      if (send_index == 4'(k + 3)) begin
        dump_word = {{14{dump_integrators_q[18*k+17]}}, dump_integrators_q[18*k +: 18]};
      end
    end
  end

  assign res_word = send_dump ? dump_word : latch_word;

endmodule
