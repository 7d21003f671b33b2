// ============================================================================
// cgs_scrubber.sv  Scrub claim and slot walk of one lane
// ============================================================================

module cgs_scrubber #(
  parameter  int PORTS       = 2,
  localparam int INDEX_WIDTH = $clog2(PORTS)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   take,
  output logic                   forced,
  output logic [INDEX_WIDTH-1:0] port,
  output logic [6:0]             slot
);

  localparam int CLAIM_PERIOD = 32;
  localparam int CLAIM_WAIT   = 8;

  logic [$clog2(CLAIM_PERIOD)-1:0] period_count;
  logic                            claim;
  logic [$clog2(CLAIM_WAIT):0]     wait_count;
  logic                            period_end;

  assign period_end = &period_count;
  assign forced     = claim && (wait_count == ($clog2(CLAIM_WAIT) + 1)'(CLAIM_WAIT));

  // Claim, raised once a period and held until a scrub is taken
  always_ff @(posedge clk) begin
    if (reset) begin
      period_count <= '0;
      claim        <= 1'b0;
      wait_count   <= '0;
    end else begin
      period_count <= period_count + 1'b1;
      if (period_end) begin
        claim <= 1'b1;
      end else if (take) begin
        claim <= 1'b0;
      end
      // The count stops at CLAIM_WAIT, so a forced claim stays forced
      // until a scrub is taken, also when first-grant demands go ahead of it
      if (take || !claim) begin
        wait_count <= '0;
      end else if (!forced) begin
        wait_count <= wait_count + 1'b1;
      end
    end
  end

  // Slot walk over every port of the lane
  always_ff @(posedge clk) begin
    if (reset) begin
      port <= '0;
      slot <= '0;
    end else if (take) begin
      slot <= slot + 7'd1;
      if (&slot) begin
        port <= (port == INDEX_WIDTH'(PORTS - 1)) ? '0 : port + 1'b1;
      end
    end
  end

endmodule
