// ============================================================================
// cgs_event_spine.sv  Event broadcast to the bank rows
// ============================================================================

// The 33-bit event of every input runs up the spine once and is tapped by
// every bank, and each bank gets one valid bit for each input. The spine has
// no register stage, so every bank row sees an event one cycle after the
// input register (C9).

module cgs_event_spine
  import cgs_pkg::*;
(
  input  bank_event_t [INPUTS-1:0]           events,
  input  logic [INPUTS-1:0][BANKS-1:0]       valid,
  output logic [INPUTS*BANK_EVENT_WIDTH-1:0] bank_data,
  output logic [BANKS-1:0][INPUTS-1:0]       bank_valid
);

  assign bank_data = events;

  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_valid[b][i] = valid[i][b];
      end
    end
  end

endmodule
