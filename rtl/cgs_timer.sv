// ============================================================================
// cgs_timer.sv  Prescaled tick counter
// ============================================================================

module cgs_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] prescale_last,
  output logic [31:0] time_value,
  output logic        tick
);

  logic [15:0] cycle;
  logic        period_end;

  // A compare rather than an equality, so a smaller prescale takes effect at once
  assign period_end = cycle >= prescale_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle      <= '0;
      tick       <= 1'b0;
      time_value <= '0;
    end else begin
      cycle <= period_end ? '0 : cycle + 1'b1;
      tick  <= period_end;
      if (period_end)
        time_value <= time_value + 1'b1;
    end
  end

endmodule
