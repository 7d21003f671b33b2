// ============================================================================
// cgs_egress.sv  Grant stamping, queue and output buffer
// ============================================================================

module cgs_egress
  import cgs_pkg::*;
#(
  parameter int BANK        = 0,
  parameter bit SPINE_STAGE = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [31:0]            time_value,
  input  logic                   bank_gnt_valid,
  input  bank_grant_t            bank_gnt_data,
  output logic                   gnt_valid,
  input  logic                   gnt_ready,
  output logic [GRANT_WIDTH-1:0] gnt_data,
  output logic                   delivered,
  output logic                   delivered_age
);

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic        age_bit;
    logic [5:0]  seq;
    logic [31:0] stamp;
    logic [9:0]  units;
    logic [2:0]  path;
    logic [6:0]  slot;
    logic [2:0]  port;
  } stamped_grant_t;

  logic           arrival_valid;
  bank_grant_t    arrival;
  logic [5:0]     seq;
  stamped_grant_t stamped;
  logic           queue_valid;
  logic           queue_ready;
  stamped_grant_t queue_head;
  stamped_grant_t outgoing;

  // Spine stage for rows 2 and 3
  if (SPINE_STAGE) begin : g_spine
    always_ff @(posedge clk) begin
      if (!rst_n)
        arrival_valid <= 1'b0;
      else
        arrival_valid <= bank_gnt_valid;
    end

    always_ff @(posedge clk)
      arrival <= bank_gnt_data;
  end else begin : g_direct
    assign arrival_valid = bank_gnt_valid;
    assign arrival       = bank_gnt_data;
  end

  // Stamp on entry to the top
  always_ff @(posedge clk) begin
    if (!rst_n)
      seq <= '0;
    else if (arrival_valid)
      seq <= seq + 1'b1;
  end

  assign stamped = '{
    age_bit: arrival.age_bit,
    seq:     seq,
    stamp:   time_value,
    units:   arrival.units,
    path:    arrival.path,
    slot:    arrival.slot,
    port:    arrival.port
  };

  cgs_output_queue #(
    .WIDTH ($bits(stamped_grant_t)),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (arrival_valid),
    .in_data   (stamped),
    .out_valid (queue_valid),
    .out_ready (queue_ready),
    .out_data  (queue_head)
  );

  // Output buffer, gnt_ready reaches only its multiplexer
  cgs_skid_buffer #(.WIDTH($bits(stamped_grant_t))) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (1'b1),
    .in_valid  (queue_valid),
    .in_ready  (queue_ready),
    .in_data   (queue_head),
    .out_valid (gnt_valid),
    .out_ready (gnt_ready),
    .out_data  (outgoing)
  );

  assign gnt_data = {outgoing.seq, outgoing.stamp, outgoing.units, outgoing.path,
                     outgoing.slot, 3'(BANK), outgoing.port};

  // Delivery report to the bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivered     <= 1'b0;
      delivered_age <= 1'b0;
    end else begin
      delivered     <= gnt_valid & gnt_ready;
      delivered_age <= gnt_valid & gnt_ready & outgoing.age_bit;
    end
  end

endmodule
