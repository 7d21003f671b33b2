// ============================================================================
// cgs_event_queue.sv  Four-entry event queue of one input
// ============================================================================

module cgs_event_queue
  import cgs_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Bank pins
  input  logic        in_valid,
  input  bank_event_t in_event,

  // Ports of the bank with a ready slot
  input  logic [PORTS_PER_BANK-1:0] port_ready,

  input  logic        pop,
  output logic        head_valid,
  output bank_event_t head,
  output logic        head_first,
  output logic        credit
);

  // The pin register is the newest of the four entries. It moves into the
  // three-entry store unless it is taken as the head, and waits while the
  // store is full. The top sends only against a free entry, so a waiting pin
  // entry is never overwritten.

  localparam int STORE = 3;

  logic        pin_valid;
  bank_event_t pin_event;
  logic        pin_first;
  logic        pin_clk;

  logic [1:0]               store_count;
  logic [1:0]               read_pointer;
  logic [1:0]               write_pointer;
  bank_event_t [STORE-1:0]  store;
  logic [STORE-1:0]         store_first;

  logic pin_taken;
  logic store_taken;
  logic move;

  // --------------------------------------------------------------------------
  // Pin entry
  // --------------------------------------------------------------------------

  cgs_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (in_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  // The first-grant class is judged once, from the ready bits of the cycle
  // in which the event reaches the pins, and then travels with the event
  always_ff @(posedge pin_clk) begin
    pin_event <= in_event;
    pin_first <= (in_event.kind == KIND_DEMAND) && !port_ready[in_event.port];
  end

  // --------------------------------------------------------------------------
  // Store
  // --------------------------------------------------------------------------

  assign pin_taken   = pop && (store_count == 2'd0);
  assign store_taken = pop && (store_count != 2'd0);
  assign move        = pin_valid && !pin_taken && ((store_count != 2'(STORE)) || store_taken);

  for (genvar e = 0; e < STORE; e++) begin : g_entry
    logic        gated_clk;
    bank_event_t stored;

    cgs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((move && (write_pointer == 2'(e))) || reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic        stored_first;

    always_ff @(posedge gated_clk) begin
      stored       <= pin_event;
      stored_first <= pin_first;
    end

    assign store[e]       = stored;
    assign store_first[e] = stored_first;
  end

  assign head_valid = pin_valid || (store_count != 2'd0);

  always_comb begin
    if (store_count == 2'd0) begin
      head       = pin_event;
      head_first = pin_first;
    end else if (read_pointer == 2'd0) begin
      head       = store[0];
      head_first = store_first[0];
    end else if (read_pointer == 2'd1) begin
      head       = store[1];
      head_first = store_first[1];
    end else begin
      head       = store[2];
      head_first = store_first[2];
    end
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid     <= 1'b0;
      store_count   <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
      credit        <= 1'b0;
    end else begin
      pin_valid <= in_valid || (pin_valid && !pin_taken && !move);
      if (move) begin
        write_pointer <= (write_pointer == 2'(STORE - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (store_taken) begin
        read_pointer <= (read_pointer == 2'(STORE - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      store_count <= store_count + 2'(move) - 2'(store_taken);
      credit      <= pop;
    end
  end

endmodule
