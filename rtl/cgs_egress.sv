// ============================================================================
// cgs_egress.sv  Grant queues, stamping and output buffer of one bank
// ============================================================================

// The bank's grants arrive with no spine register, from every row. First
// grants and picked grants wait in queues of their own, each passed straight
// through when empty, and a multiplexer moves one grant a cycle into the
// output skid buffer, first grants first (C9). A picked grant that has been
// passed over by eight first grants moves first. Each grant is stamped with
// the timer and the output's sequence number as it leaves its queue, and the
// freed entry is returned to the bank as a credit of its class one cycle
// later.

module cgs_egress
  import cgs_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [31:0]            time_value,
  input  logic                   bank_gnt_valid,
  input  bank_link_t             bank_gnt_data,
  output logic                   gnt_valid,
  input  logic                   gnt_ready,
  output logic [GRANT_WIDTH-1:0] gnt_data,
  output logic                   first_credit,
  output logic                   queue_credit,
  output logic                   delivered,
  output logic                   delivered_age
);

  localparam int QUEUE_DEPTH = 4;
  localparam int PASS_LIMIT  = 8;

  typedef struct packed {
    logic        age_bit;
    logic [5:0]  seq;
    logic [31:0] stamp;
    logic [9:0]  units;
    logic [2:0]  path;
    logic [6:0]  slot;
    logic [2:0]  port;
  } stamped_grant_t;

  logic           first_valid;
  logic           first_ready;
  bank_grant_t    first_head;
  logic           queue_valid;
  logic           queue_ready;
  bank_grant_t    queue_head;
  logic           skid_ready;
  logic           move_first;
  logic           move_queue;
  logic [3:0]     passed;
  logic           queue_forced;
  bank_grant_t    leaving;
  logic [5:0]     seq;
  stamped_grant_t stamped;
  stamped_grant_t outgoing;

  // --------------------------------------------------------------------------
  // Queues, one for each class
  // --------------------------------------------------------------------------

  cgs_output_queue #(
    .WIDTH (BANK_GRANT_WIDTH),
    .DEPTH (QUEUE_DEPTH)
  ) u_first_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (bank_gnt_valid && bank_gnt_data.first),
    .in_data   (bank_gnt_data.grant),
    .out_valid (first_valid),
    .out_ready (first_ready),
    .out_data  (first_head)
  );

  cgs_output_queue #(
    .WIDTH (BANK_GRANT_WIDTH),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (bank_gnt_valid && !bank_gnt_data.first),
    .in_data   (bank_gnt_data.grant),
    .out_valid (queue_valid),
    .out_ready (queue_ready),
    .out_data  (queue_head)
  );

  // --------------------------------------------------------------------------
  // Multiplexer into the skid buffer
  // --------------------------------------------------------------------------

  assign queue_forced = queue_valid && (passed == 4'(PASS_LIMIT));
  assign move_first   = skid_ready && first_valid && !queue_forced;
  assign move_queue   = skid_ready && queue_valid && !move_first;
  assign first_ready  = skid_ready && !queue_forced;
  assign queue_ready  = skid_ready && !move_first;
  assign leaving      = move_first ? first_head : queue_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passed <= '0;
      seq    <= '0;
    end else begin
      // First grants moved while a picked grant waited. Cycles in which the
      // skid buffer is full keep the count, or a held output that moves
      // seven grants in eight cycles would never let a picked grant go.
      if (move_queue)
        passed <= '0;
      else if (queue_valid && move_first)
        passed <= passed + 4'd1;
      if (move_first || move_queue)
        seq <= seq + 1'b1;
    end
  end

  // Stamp as the grant leaves its queue
  assign stamped = '{
    age_bit: leaving.age_bit,
    seq:     seq,
    stamp:   time_value,
    units:   leaving.units,
    path:    leaving.path,
    slot:    leaving.slot,
    port:    leaving.port
  };

  // Output buffer, gnt_ready reaches only its multiplexer
  cgs_skid_buffer #(.WIDTH($bits(stamped_grant_t))) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (1'b1),
    .in_valid  (move_first || move_queue),
    .in_ready  (skid_ready),
    .in_data   (stamped),
    .out_valid (gnt_valid),
    .out_ready (gnt_ready),
    .out_data  (outgoing)
  );

  assign gnt_data = {outgoing.seq, outgoing.stamp, outgoing.units, outgoing.path,
                     outgoing.slot, 3'(BANK), outgoing.port};

  // --------------------------------------------------------------------------
  // Credits and delivery report to the bank
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_credit  <= 1'b0;
      queue_credit  <= 1'b0;
      delivered     <= 1'b0;
      delivered_age <= 1'b0;
    end else begin
      first_credit  <= move_first;
      queue_credit  <= move_queue;
      delivered     <= gnt_valid & gnt_ready;
      delivered_age <= gnt_valid & gnt_ready & outgoing.age_bit;
    end
  end

endmodule
