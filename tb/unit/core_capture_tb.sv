// Sample capture bench

`timescale 1ns/1ps

module core_capture_tb;

  localparam int HISTORY = 1 << 16;

  logic smp_clk = 1'b0;
  logic core_clk = 1'b0;
  logic smp_rst_n = 1'b0;
  logic [7:0] pins = '0;
  logic capture_en = 1'b0;
  logic smp_reset_toggle = 1'b0;
  logic smp_reset_ack_toggle;
  logic [23:0] epoch_len = 24'd1024;
  logic buf_write;
  logic [7:0] buf_addr;
  logic [31:0] buf_l1_data;
  logic [31:0] buf_l2_data;
  logic [8:0] wptr_gray;
  logic [4*42-1:0] tags;
  logic tmark;

  always #12.2185 smp_clk = ~smp_clk;
  always #4.0725 core_clk = ~core_clk;

  smp_capture dut (
    .smp_clk              (smp_clk),
    .smp_rst_n            (smp_rst_n),
    .smp_l1_i             (pins[7:6]),
    .smp_l1_q             (pins[5:4]),
    .smp_l2_i             (pins[3:2]),
    .smp_l2_q             (pins[1:0]),
    .capture_en           (capture_en),
    .smp_reset_toggle     (smp_reset_toggle),
    .smp_reset_ack_toggle (smp_reset_ack_toggle),
    .epoch_len            (epoch_len),
    .buf_write            (buf_write),
    .buf_addr             (buf_addr),
    .buf_l1_data          (buf_l1_data),
    .buf_l2_data          (buf_l2_data),
    .wptr_gray            (wptr_gray),
    .tags                 (tags),
    .tmark                (tmark)
  );

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR at %0t: %s", $time, what);
      end
    end
  endtask

  // Pin history by smp_clk edge
  int edge_count = 0;
  logic [7:0] history [HISTORY];
  int word_of_edge [HISTORY];
  int index_of_edge [HISTORY];
  int written_words = 0;
  int last_word_edge = -1;
  int tmark_edges [$];
  logic [8:0] last_gray = '0;
  int gray_changes = 0;
  int write_edge_of_word [512];
  bit continuous = 1'b1;
  int epoch_count = -1;
  int epoch_of_edge [int];
  bit frame_has_epoch = 1'b0;
  int frame_offset = 0;
  int tags_checked = 0;

  function automatic logic [8:0] gray_to_bin(input logic [8:0] gray);
    logic [8:0] bin;
    bin[8] = gray[8];
    for (int b = 7; b >= 0; b--) begin
      bin[b] = bin[b + 1] ^ gray[b];
    end
    return bin;
  endfunction

  // Record the pins at each edge and check the outputs after it
  always @(posedge smp_clk) begin
    history[edge_count % HISTORY] <= pins;
    word_of_edge[edge_count % HISTORY] <= -1;
    edge_count <= edge_count + 1;
  end

  always @(negedge smp_clk) begin
    if (smp_rst_n) begin
      // Number each epoch sample before its word is checked
      if (tmark) begin
        tmark_edges.push_back(edge_count - 2);
        epoch_count++;
        epoch_of_edge[edge_count - 2] = epoch_count;
      end

      // A word written after edge P holds the pins of edges P-8 to P-1
      if (buf_write) begin
        for (int k = 0; k < 8; k++) begin
          int e;
          logic [7:0] p;
          e = edge_count - 9 + k;
          p = history[e % HISTORY];
          check(buf_l1_data[4*k +: 4] == p[7:4] && buf_l2_data[4*k +: 4] == p[3:0],
                $sformatf("word %0d sample %0d does not match the pins of edge %0d", written_words, k, e));
          word_of_edge[e % HISTORY] = int'(buf_addr);
          index_of_edge[e % HISTORY] = k;
          if (epoch_of_edge.exists(e)) begin
            frame_has_epoch = 1'b1;
            frame_offset = 8 * (int'(buf_addr) % 64) + k;
          end
        end

        // Check the frame's tag when its last word is written
        if (buf_addr[5:0] == 6'd63) begin
          logic [41:0] tag;
          tag = tags[42 * buf_addr[7:6] +: 42];
          check(tag[41] == frame_has_epoch, $sformatf("tag of the frame at word %0d: epoch flag %0b", buf_addr, tag[41]));
          if (frame_has_epoch) begin
            check(tag[40:32] == 9'(frame_offset), $sformatf("tag offset %0d, expected %0d", tag[40:32], frame_offset));
          end
          check(tag[31:0] == 32'(epoch_count), $sformatf("tag epoch %0d, expected %0d", tag[31:0], epoch_count));
          tags_checked++;
          frame_has_epoch = 1'b0;
        end
        check(buf_addr == written_words[7:0], $sformatf("word written to %0d, expected %0d", buf_addr, written_words[7:0]));
        if (last_word_edge >= 0) begin
          check(edge_count - 9 == last_word_edge + 1 || !continuous,
                "continuous capture left a gap between words");
        end
        last_word_edge = edge_count - 2;
        write_edge_of_word[written_words % 512] = edge_count;
        written_words++;
      end
      if (wptr_gray != last_gray) begin
        logic [8:0] diff;
        diff = wptr_gray ^ last_gray;
        check($countones(diff) == 1, "Gray pointer changed more than one bit");
        check(gray_to_bin(wptr_gray) == 9'(written_words), "pointer does not count the written words");
        check(edge_count - write_edge_of_word[(written_words - 1) % 512] >= 2,
              "pointer advanced before the write landed");
        last_gray = wptr_gray;
        gray_changes++;
      end
    end
  end

  // Drive random samples after each edge
  always @(negedge smp_clk) begin
    pins <= 8'($urandom);
  end

  task automatic smp_cycles(input int n);
    repeat (n) @(posedge smp_clk);
  endtask

  initial begin
    $display("capture: reset, then capture with EPOCH_LEN below the minimum");
    epoch_len = 24'd100;
    smp_cycles(4);
    smp_rst_n = 1'b1;
    smp_cycles(3);
    check(buf_write == 1'b0 && tmark == 1'b0 && wptr_gray == '0, "outputs active without capture");
    @(posedge core_clk);
    capture_en = 1'b1;
    smp_cycles(2100);

    $display("capture: epoch spacing and tags at 1024 samples");
    check(tmark_edges.size() >= 2, "fewer than two epoch samples in 2100 samples");
    check(word_of_edge[tmark_edges[0] % HISTORY] == 0 && index_of_edge[tmark_edges[0] % HISTORY] == 0,
          "first captured sample is not the epoch sample");
    for (int n = 1; n < tmark_edges.size(); n++) begin
      check(tmark_edges[n] - tmark_edges[n - 1] == 1024,
            $sformatf("epoch spacing %0d samples", tmark_edges[n] - tmark_edges[n - 1]));
    end

    $display("capture: stop in mid-word completes the word");
    @(negedge smp_clk);
    @(negedge smp_clk);
    @(negedge smp_clk);
    @(posedge core_clk);
    capture_en = 1'b0;
    smp_cycles(20);
    begin
      int stopped_words;
      logic [8:0] stopped_gray;
      stopped_words = written_words;
      stopped_gray = wptr_gray;
      smp_cycles(40);
      check(written_words == stopped_words && wptr_gray == stopped_gray, "capture kept writing after stop");
      check(gray_to_bin(wptr_gray) == 9'(written_words), "pointer short of the written words after stop");
    end

    $display("capture: restart with EPOCH_LEN 1500 loaded while stopped");
    epoch_len = 24'd1500;
    continuous = 1'b0;
    smp_cycles(4);
    @(posedge core_clk);
    capture_en = 1'b1;
    tmark_edges.delete();
    last_word_edge = -1;
    smp_cycles(4000);
    continuous = 1'b1;

    $display("capture: epoch samples follow the new length");
    check(tmark_edges.size() >= 2, "fewer than two epochs after restart");
    for (int n = 1; n < tmark_edges.size(); n++) begin
      check(tmark_edges[n] - tmark_edges[n - 1] == 1500,
            $sformatf("epoch spacing %0d after restart", tmark_edges[n] - tmark_edges[n - 1]));
    end

    $display("capture: SMP_RESET in mid-word");
    @(negedge smp_clk);
    while (dut.sample_index != 3'd4) begin
      @(negedge smp_clk);
    end
    begin
      int words_before;
      int request_edge;
      int ack_edge;
      int tmark_before;
      logic [8:0] gray_before;
      words_before = written_words;
      gray_before = wptr_gray;
      tmark_before = tmark_edges[tmark_edges.size() - 1];
      @(posedge core_clk);
      smp_reset_toggle = ~smp_reset_toggle;
      request_edge = edge_count;
      while (smp_reset_ack_toggle != smp_reset_toggle) begin
        @(negedge smp_clk);
      end
      ack_edge = edge_count;
      check(ack_edge - request_edge <= 3, $sformatf("SMP_RESET took %0d smp_clk cycles", ack_edge - request_edge));
      check(dut.sample_index == 3'd0, "packer not cleared by SMP_RESET");
      @(negedge smp_clk);
      check(dut.sample_index == 3'd1, "capture did not restart in the first cycle after SMP_RESET");
      check(written_words == words_before && wptr_gray == gray_before, "SMP_RESET wrote the partial word or moved the pointer");
      last_word_edge = -1;
      smp_cycles(40);
      check(written_words == words_before + 5, $sformatf("%0d words after SMP_RESET, expected 5", written_words - words_before));
      check(word_of_edge[(ack_edge - 2) % HISTORY] < 0, "sample of the reset cycle was written");
      check(word_of_edge[(ack_edge - 1) % HISTORY] == words_before % 256 && index_of_edge[(ack_edge - 1) % HISTORY] == 0,
            "first word after SMP_RESET does not start in the first cycle after it");
      smp_cycles(3000);

      $display("capture: epoch counter kept counting the dropped samples");
      while (tmark_edges[0] <= tmark_before) begin
        void'(tmark_edges.pop_front());
      end
      check(tmark_edges.size() >= 2, "fewer than two epochs after SMP_RESET");
      check(tmark_edges[0] - tmark_before == 1501,
            $sformatf("epoch across SMP_RESET spans %0d edges, expected 1501", tmark_edges[0] - tmark_before));
      for (int n = 1; n < tmark_edges.size(); n++) begin
        check(tmark_edges[n] - tmark_edges[n - 1] == 1500, "epoch spacing after SMP_RESET");
      end
    end

    $display("capture: rst_n in mid-traffic");
    #3 smp_rst_n = 1'b0;
    #1;
    check(buf_write == 1'b0 && wptr_gray == '0 && tmark == 1'b0 && tags == '0, "rst_n does not clear the outputs at once");
    smp_cycles(3);
    written_words = 0;
    last_gray = '0;
    epoch_count = -1;
    frame_has_epoch = 1'b0;
    tmark_edges.delete();
    last_word_edge = -1;
    smp_rst_n = 1'b1;
    smp_cycles(1600);
    check(tmark_edges.size() == 2 && tmark_edges[1] - tmark_edges[0] == 1500, "epochs after rst_n");
    check(word_of_edge[tmark_edges[0] % HISTORY] == 0 && index_of_edge[tmark_edges[0] % HISTORY] == 0,
          "first sample after rst_n is not the epoch sample");

    check(tags_checked >= 20, "too few frame tags checked");
    $display("capture: %0d frame tags and %0d pointer steps checked", tags_checked, gray_changes);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
