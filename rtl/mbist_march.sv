// March C- address and data sequencer

module mbist_march #(
  parameter int ADDR_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic                 abort,
  output logic                 finished,
  output logic                 op_enable,
  output logic                 op_read,
  output logic                 op_write,
  output logic [ADDR_BITS-1:0] op_addr,
  output logic                 op_data,
  output logic                 op_expect
);

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                 running;
  logic [2:0]           element;
  logic [ADDR_BITS-1:0] count;
  logic                 phase;
  logic                 two_ops;
  logic                 descending;
  logic                 is_read;
  logic                 is_write;

  assign two_ops = element != 3'd0 && element != LAST_ELEMENT;
  assign descending = element == 3'd3 || element == 3'd4;
  assign is_read = element != 3'd0 && !phase;
  assign is_write = element == 3'd0 || (two_ops && phase);

  // Step through the elements, addresses and operations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      finished <= 1'b0;
      element <= '0;
      count <= '0;
      phase <= 1'b0;
    end else if (abort) begin
      running <= 1'b0;
      finished <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      finished <= 1'b0;
      element <= '0;
      count <= '0;
      phase <= 1'b0;
    end else if (running) begin
      if (two_ops && !phase) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        count <= count + 1'b1;
        if (&count) begin
          if (element == LAST_ELEMENT) begin
            running <= 1'b0;
            finished <= 1'b1;
          end else begin
            element <= element + 3'd1;
          end
        end
      end
    end
  end

  // Register the operation for the memory pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_enable <= 1'b0;
      op_read <= 1'b0;
      op_write <= 1'b0;
      op_addr <= '0;
      op_data <= 1'b0;
      op_expect <= 1'b0;
    end else begin
      op_enable <= running && !abort;
      op_read <= running && !abort && is_read;
      op_write <= running && !abort && is_write;
      op_addr <= descending ? ~count : count;
      op_data <= element == 3'd1 || element == 3'd3;
      op_expect <= element == 3'd2 || element == 3'd4;
    end
  end

endmodule
