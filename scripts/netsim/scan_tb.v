// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  localparam integer CHAINS = 6;
  localparam integer MAX_CYCLES = 1 << 17;
  localparam integer WALK = 32;
  localparam real PERIOD = 40.0;

  reg              core_clk = 1'b0;
  reg  [5:0]       scan_in = 6'd0;
  wire [5:0]       scan_out;
  wire             spi_miso;
  wire             irq;
  wire             tmark;

  reg  [CHAINS-1:0] stimulus [0:MAX_CYCLES-1];
  integer          length [0:CHAINS-1];
  integer          walk [0:CHAINS-1];
  integer          checked [0:CHAINS-1];
  integer          mismatches [0:CHAINS-1];
  integer          first_mismatch [0:CHAINS-1];
  integer          measured [0:CHAINS-1];
  integer          longest;
  integer          total;
  integer          seed;
  integer          chain;
  integer          cycle;
  integer          bits;
  integer          failed;
  integer          value;
  integer          found;

  // Shift mode. Hold spi_cs_n low and rst_n high, because both clear flops
  // asynchronously in test mode too.
  gouda_trk dut (
    .core_clk  (core_clk),
    .smp_clk   (1'b0),
    .spi_sck   (1'b0),
    .rst_n     (1'b1),
    .smp_l1_i  (2'b00),
    .smp_l1_q  (2'b00),
    .smp_l2_i  (2'b00),
    .smp_l2_q  (2'b00),
    .spi_cs_n  (1'b0),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .tmark     (tmark),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Compare each scan output after edge n with the bit that entered its chain length edges earlier
  task check_outputs(input integer edge_index);
    integer source;
    reg expected;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        source = edge_index - length[chain] + 1;
        if (source >= 0) begin
          expected = stimulus[source][chain];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              first_mismatch[chain] = edge_index;
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
        if (measured[chain] < 0 && edge_index >= walk[chain] && scan_out[chain] === 1'b1)
          measured[chain] = edge_index - walk[chain] + 1;
      end
    end
  endtask

  initial begin
    // Read the chain lengths from the trace
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      case (chain)
        0: found = $value$plusargs("length0=%d", value);
        1: found = $value$plusargs("length1=%d", value);
        2: found = $value$plusargs("length2=%d", value);
        3: found = $value$plusargs("length3=%d", value);
        4: found = $value$plusargs("length4=%d", value);
        default: found = $value$plusargs("length5=%d", value);
      endcase
      length[chain] = value;
      if (found == 0 || length[chain] < 1) begin
        $display("FAIL scan_shift: no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 20250;
    $display("[scan] chain lengths %0d %0d %0d %0d %0d %0d, random seed %0d",
             length[0], length[1], length[2], length[3], length[4], length[5], seed);

    // Build the patterns: a walking one and a walking zero, random bits for twice the longest chain, then zeros to flush
    total = 2 * WALK + 3 * longest;
    if (total > MAX_CYCLES) begin
      $display("FAIL scan_shift: %0d cycles exceed the testbench's %0d", total, MAX_CYCLES);
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      walk[chain] = (chain * 5 + 3) % WALK;
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      measured[chain] = -1;
    end
    for (cycle = 0; cycle < total; cycle = cycle + 1)
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (cycle < WALK)
          stimulus[cycle][chain] = (cycle == walk[chain]);
        else if (cycle < 2 * WALK)
          stimulus[cycle][chain] = (cycle - WALK != walk[chain]);
        else if (cycle < 2 * WALK + 2 * longest)
          stimulus[cycle][chain] = $random(seed);
        else
          stimulus[cycle][chain] = 1'b0;
    $display("[scan] shifting %0d cycles at %.0f ns, longest chain %0d", total, PERIOD, longest);

    // Shift: inputs a quarter period before the rising edge, outputs checked a quarter period after it
    #(PERIOD / 4.0);
    for (cycle = 0; cycle < total; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #(PERIOD / 4.0) core_clk = 1'b1;
      #(PERIOD / 4.0) check_outputs(cycle);
      #(PERIOD / 4.0) core_clk = 1'b0;
      #(PERIOD / 4.0);
      if ((cycle + 1) % 1000 == 0)
        $display("[scan] %0d of %0d cycles", cycle + 1, total);
    end

    // Report each chain
    failed = 0;
    bits = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      bits = bits + checked[chain];
      if (mismatches[chain] == 0 && measured[chain] == length[chain]) begin
        $display("[scan] chain %0d: %0d flops, walking one back after %0d cycles, %0d bits checked",
                 chain, length[chain], measured[chain], checked[chain]);
      end else begin
        failed = failed + 1;
        if (measured[chain] < 0)
          $display("[scan] chain %0d: %0d flops, walking one never back, %0d of %0d bits wrong, first after edge %0d",
                   chain, length[chain], mismatches[chain], checked[chain], first_mismatch[chain]);
        else
          $display("[scan] chain %0d: %0d flops, walking one back after %0d cycles, %0d of %0d bits wrong, first after edge %0d",
                   chain, length[chain], measured[chain], mismatches[chain], checked[chain], first_mismatch[chain]);
      end
    end
    if (failed == 0)
      $display("PASS scan_shift: %0d chains of %0d %0d %0d %0d %0d %0d flops, %0d bits checked",
               CHAINS, length[0], length[1], length[2], length[3], length[4], length[5], bits);
    else
      $display("FAIL scan_shift: %0d of %0d chains wrong, %0d bits checked", failed, CHAINS, bits);
    $finish;
  end

endmodule
