// ============================================================================
// cgs_ram_init.sv  Entry initialisation sweep after reset
// ============================================================================

module cgs_ram_init (
  input  logic       clk,
  input  logic       reset,
  output logic       write,
  output logic [6:0] slot,
  output logic       done
);

  always_ff @(posedge clk) begin
    if (reset) begin
      write <= 1'b1;
      slot  <= '0;
      done  <= 1'b0;
    end else if (write) begin
      slot <= slot + 7'd1;
      if (&slot) begin
        write <= 1'b0;
        done  <= 1'b1;
      end
    end
  end

endmodule
