// ============================================================================
// cgs_top.sv  Ouzel-CGS top level
// ============================================================================

module cgs_top
  import cgs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Event inputs
  input  logic        ev0_valid,
  output logic        ev0_ready,
  input  logic [95:0] ev0_data,
  input  logic        ev1_valid,
  output logic        ev1_ready,
  input  logic [95:0] ev1_data,
  input  logic        ev2_valid,
  output logic        ev2_ready,
  input  logic [95:0] ev2_data,
  input  logic        ev3_valid,
  output logic        ev3_ready,
  input  logic [95:0] ev3_data,
  input  logic        ev4_valid,
  output logic        ev4_ready,
  input  logic [95:0] ev4_data,
  input  logic        ev5_valid,
  output logic        ev5_ready,
  input  logic [95:0] ev5_data,
  input  logic        ev6_valid,
  output logic        ev6_ready,
  input  logic [95:0] ev6_data,
  input  logic        ev7_valid,
  output logic        ev7_ready,
  input  logic [95:0] ev7_data,

  // Grant outputs
  output logic        gnt0_valid,
  input  logic        gnt0_ready,
  output logic [63:0] gnt0_data,
  output logic        gnt1_valid,
  input  logic        gnt1_ready,
  output logic [63:0] gnt1_data,
  output logic        gnt2_valid,
  input  logic        gnt2_ready,
  output logic [63:0] gnt2_data,
  output logic        gnt3_valid,
  input  logic        gnt3_ready,
  output logic [63:0] gnt3_data,
  output logic        gnt4_valid,
  input  logic        gnt4_ready,
  output logic [63:0] gnt4_data,
  output logic        gnt5_valid,
  input  logic        gnt5_ready,
  output logic [63:0] gnt5_data,
  output logic        gnt6_valid,
  input  logic        gnt6_ready,
  output logic [63:0] gnt6_data,
  output logic        gnt7_valid,
  input  logic        gnt7_ready,
  output logic [63:0] gnt7_data,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Port arrays
  logic [INPUTS-1:0]                  ev_valid;
  logic [INPUTS-1:0]                  ev_ready;
  logic [INPUTS-1:0][EVENT_WIDTH-1:0] ev_data;
  logic [BANKS-1:0]                   gnt_valid;
  logic [BANKS-1:0]                   gnt_ready;
  logic [BANKS-1:0][GRANT_WIDTH-1:0]  gnt_data;

  assign ev_valid  = {ev7_valid, ev6_valid, ev5_valid, ev4_valid,
                      ev3_valid, ev2_valid, ev1_valid, ev0_valid};
  assign ev_data   = {ev7_data, ev6_data, ev5_data, ev4_data,
                      ev3_data, ev2_data, ev1_data, ev0_data};
  assign gnt_ready = {gnt7_ready, gnt6_ready, gnt5_ready, gnt4_ready,
                      gnt3_ready, gnt2_ready, gnt1_ready, gnt0_ready};

  assign {ev7_ready, ev6_ready, ev5_ready, ev4_ready,
          ev3_ready, ev2_ready, ev1_ready, ev0_ready} = ev_ready;
  assign {gnt7_valid, gnt6_valid, gnt5_valid, gnt4_valid,
          gnt3_valid, gnt2_valid, gnt1_valid, gnt0_valid} = gnt_valid;
  assign {gnt7_data, gnt6_data, gnt5_data, gnt4_data,
          gnt3_data, gnt2_data, gnt1_data, gnt0_data} = gnt_data;

  // Bank connections
  logic [BANKS-1:0][INPUTS-1:0]             bank_ev_valid;
  logic [BANKS-1:0][INPUTS-1:0]             bank_ev_credit;
  logic [INPUTS*BANK_EVENT_WIDTH-1:0]       spine_data;
  logic [BANKS-1:0]                         bank_gnt_valid;
  bank_link_t [BANKS-1:0]                   bank_gnt_data;
  logic [BANKS-1:0]                         gnt_credit;
  logic [BANKS-1:0]                         gnt_first_credit;
  logic [BANKS-1:0]                         gnt_delivered;
  logic [BANKS-1:0]                         gnt_delivered_age;
  logic [CREDIT_WIDTH-1:0]                  cfg_credit_size;
  logic [CAPACITY_WIDTH-1:0]                cfg_pool_capacity;
  logic [TIMEOUT_WIDTH-1:0]                 cfg_timeout;
  logic [31:0]                              cfg_weights;
  logic                                     cfg_tick;
  logic [BANKS-1:0]                         init_done;
  logic [BANKS-1:0][2:0]                    count_clipped;
  logic [BANKS-1:0][2:0]                    count_empty;
  logic [BANKS-1:0][2:0]                    count_reclaimed;
  logic [BANKS-1:0][3:0]                    bank_scan_in;
  logic [BANKS-1:0][3:0]                    bank_scan_out;

  // Top-level signals
  logic                                     bank_rst_n;
  logic                                     top_rst_n;
  logic                                     bus_rst_n;
  logic                                     ready;
  logic                                     ingress_enable;
  bank_event_t [INPUTS-1:0]                 ingress_events;
  logic [INPUTS-1:0][BANKS-1:0]             ingress_valid;
  logic [INPUTS-1:0]                        dropped;
  logic [31:0]                              time_value;
  logic                                     tick;
  logic [15:0]                              prescale_last;
  logic [CREDIT_WIDTH-1:0]                  credit_size;
  logic [CAPACITY_WIDTH-1:0]                pool_capacity;
  logic [TIMEOUT_WIDTH-1:0]                 timeout;
  logic [15:0]                              prescale;
  logic [31:0]                              weights;
  logic [31:0]                              malformed_count;
  logic [31:0]                              clipped_count;
  logic [31:0]                              empty_count;
  logic [31:0]                              reclaimed_count;
  logic                                     unused_inputs;

  // ==========================================================================
  // Reset
  // ==========================================================================

  cgs_reset_tree u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .init_done  (init_done),
    .bank_rst_n (bank_rst_n),
    .top_rst_n  (top_rst_n),
    .bus_rst_n  (bus_rst_n),
    .ready      (ready)
  );

  // ==========================================================================
  // Event ingress and spine
  // ==========================================================================

  // ev<i>_ready is registered, so its enable takes the tree stage ahead of
  // top_rst_n. Ready is then already low at the edge that applies the reset.
  assign ingress_enable = ready & bank_rst_n;

  for (genvar i = 0; i < INPUTS; i++) begin : g_ingress
    logic [BANKS-1:0] credit_return;

    for (genvar b = 0; b < BANKS; b++) begin : g_return
      assign credit_return[b] = bank_ev_credit[b][i];
    end

    cgs_ingress u_ingress (
      .clk           (clk),
      .rst_n         (top_rst_n),
      .enable        (ingress_enable),
      .ev_valid      (ev_valid[i]),
      .ev_ready      (ev_ready[i]),
      .ev_data       (ev_data[i]),
      .credit_return (credit_return),
      .bank_valid    (ingress_valid[i]),
      .bank_event    (ingress_events[i]),
      .dropped       (dropped[i])
    );
  end

  cgs_event_spine u_event_spine (
    .events     (ingress_events),
    .valid      (ingress_valid),
    .bank_data  (spine_data),
    .bank_valid (bank_ev_valid)
  );

  // ==========================================================================
  // Grant path
  // ==========================================================================

  for (genvar b = 0; b < BANKS; b++) begin : g_egress
    cgs_egress #(
      .BANK (b)
    ) u_egress (
      .clk            (clk),
      .rst_n          (top_rst_n),
      .scan_en        (scan_en),
      .time_value     (time_value),
      .bank_gnt_valid (bank_gnt_valid[b]),
      .bank_gnt_data  (bank_gnt_data[b]),
      .gnt_valid      (gnt_valid[b]),
      .gnt_ready      (gnt_ready[b]),
      .gnt_data       (gnt_data[b]),
      .first_credit   (gnt_first_credit[b]),
      .queue_credit   (gnt_credit[b]),
      .delivered      (gnt_delivered[b]),
      .delivered_age  (gnt_delivered_age[b])
    );
  end

  // ==========================================================================
  // Registers, configuration and timer
  // ==========================================================================

  cgs_ahb_slave u_ahb_slave (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .bus_rst_n       (bus_rst_n),
    .ready           (ready),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr[7:2]),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .time_value      (time_value),
    .malformed_count (malformed_count),
    .clipped_count   (clipped_count),
    .empty_count     (empty_count),
    .reclaimed_count (reclaimed_count),
    .credit_size     (credit_size),
    .pool_capacity   (pool_capacity),
    .timeout         (timeout),
    .prescale        (prescale),
    .weights         (weights)
  );

  // Burst and protection are not used, nor the address bits outside the map
  assign unused_inputs = ^{ahb_haddr[31:8], ahb_haddr[1:0], ahb_hburst, ahb_hprot};

  cgs_config_broadcast u_config (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .credit_size       (credit_size),
    .pool_capacity     (pool_capacity),
    .timeout           (timeout),
    .prescale          (prescale),
    .weights           (weights),
    .tick              (tick),
    .cfg_credit_size   (cfg_credit_size),
    .cfg_pool_capacity (cfg_pool_capacity),
    .cfg_timeout       (cfg_timeout),
    .cfg_weights       (cfg_weights),
    .cfg_tick          (cfg_tick),
    .prescale_last     (prescale_last)
  );

  cgs_timer u_timer (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .prescale_last (prescale_last),
    .time_value    (time_value),
    .tick          (tick)
  );

  // Counters
  cgs_counter #(.SOURCES(INPUTS), .WIDTH(1)) u_malformed (
    .clk    (clk),
    .rst_n  (top_rst_n),
    .counts (dropped),
    .value  (malformed_count)
  );

  cgs_counter #(.SOURCES(BANKS), .WIDTH(3)) u_clipped (
    .clk    (clk),
    .rst_n  (top_rst_n),
    .counts (count_clipped),
    .value  (clipped_count)
  );

  cgs_counter #(.SOURCES(BANKS), .WIDTH(3)) u_empty (
    .clk    (clk),
    .rst_n  (top_rst_n),
    .counts (count_empty),
    .value  (empty_count)
  );

  cgs_counter #(.SOURCES(BANKS), .WIDTH(3)) u_reclaimed (
    .clk    (clk),
    .rst_n  (top_rst_n),
    .counts (count_reclaimed),
    .value  (reclaimed_count)
  );

  // ==========================================================================
  // Scan chains
  // ==========================================================================

  // Chain i passes bank chains 2(i mod 2) and 2(i mod 2)+1 of bank i/2
  for (genvar b = 0; b < BANKS; b++) begin : g_scan
    assign bank_scan_in[b] = {bank_scan_out[b][2], scan_in[2*b+1],
                              bank_scan_out[b][0], scan_in[2*b]};
    assign scan_out[2*b]   = bank_scan_out[b][1];
    assign scan_out[2*b+1] = bank_scan_out[b][3];
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  cgs_bank u_bank0 (
    .clk               (clk),
    .rst_n             (bank_rst_n),
    .ev_valid          (bank_ev_valid[0]),
    .ev_data           (spine_data),
    .ev_credit         (bank_ev_credit[0]),
    .gnt_valid         (bank_gnt_valid[0]),
    .gnt_data          (bank_gnt_data[0]),
    .gnt_credit        (gnt_credit[0]),
    .gnt_first_credit  (gnt_first_credit[0]),
    .gnt_delivered     (gnt_delivered[0]),
    .gnt_delivered_age (gnt_delivered_age[0]),
    .cfg_credit_size   (cfg_credit_size),
    .cfg_pool_capacity (cfg_pool_capacity),
    .cfg_timeout       (cfg_timeout),
    .cfg_weights       (cfg_weights),
    .tick              (cfg_tick),
    .init_done         (init_done[0]),
    .count_clipped     (count_clipped[0]),
    .count_empty       (count_empty[0]),
    .count_reclaimed   (count_reclaimed[0]),
    .scan_en           (scan_en),
    .scan_in           (bank_scan_in[0]),
    .scan_out          (bank_scan_out[0])
  );

  cgs_bank u_bank1 (
    .clk               (clk),
    .rst_n             (bank_rst_n),
    .ev_valid          (bank_ev_valid[1]),
    .ev_data           (spine_data),
    .ev_credit         (bank_ev_credit[1]),
    .gnt_valid         (bank_gnt_valid[1]),
    .gnt_data          (bank_gnt_data[1]),
    .gnt_credit        (gnt_credit[1]),
    .gnt_first_credit  (gnt_first_credit[1]),
    .gnt_delivered     (gnt_delivered[1]),
    .gnt_delivered_age (gnt_delivered_age[1]),
    .cfg_credit_size   (cfg_credit_size),
    .cfg_pool_capacity (cfg_pool_capacity),
    .cfg_timeout       (cfg_timeout),
    .cfg_weights       (cfg_weights),
    .tick              (cfg_tick),
    .init_done         (init_done[1]),
    .count_clipped     (count_clipped[1]),
    .count_empty       (count_empty[1]),
    .count_reclaimed   (count_reclaimed[1]),
    .scan_en           (scan_en),
    .scan_in           (bank_scan_in[1]),
    .scan_out          (bank_scan_out[1])
  );

  cgs_bank u_bank2 (
    .clk               (clk),
    .rst_n             (bank_rst_n),
    .ev_valid          (bank_ev_valid[2]),
    .ev_data           (spine_data),
    .ev_credit         (bank_ev_credit[2]),
    .gnt_valid         (bank_gnt_valid[2]),
    .gnt_data          (bank_gnt_data[2]),
    .gnt_credit        (gnt_credit[2]),
    .gnt_first_credit  (gnt_first_credit[2]),
    .gnt_delivered     (gnt_delivered[2]),
    .gnt_delivered_age (gnt_delivered_age[2]),
    .cfg_credit_size   (cfg_credit_size),
    .cfg_pool_capacity (cfg_pool_capacity),
    .cfg_timeout       (cfg_timeout),
    .cfg_weights       (cfg_weights),
    .tick              (cfg_tick),
    .init_done         (init_done[2]),
    .count_clipped     (count_clipped[2]),
    .count_empty       (count_empty[2]),
    .count_reclaimed   (count_reclaimed[2]),
    .scan_en           (scan_en),
    .scan_in           (bank_scan_in[2]),
    .scan_out          (bank_scan_out[2])
  );

  cgs_bank u_bank3 (
    .clk               (clk),
    .rst_n             (bank_rst_n),
    .ev_valid          (bank_ev_valid[3]),
    .ev_data           (spine_data),
    .ev_credit         (bank_ev_credit[3]),
    .gnt_valid         (bank_gnt_valid[3]),
    .gnt_data          (bank_gnt_data[3]),
    .gnt_credit        (gnt_credit[3]),
    .gnt_first_credit  (gnt_first_credit[3]),
    .gnt_delivered     (gnt_delivered[3]),
    .gnt_delivered_age (gnt_delivered_age[3]),
    .cfg_credit_size   (cfg_credit_size),
    .cfg_pool_capacity (cfg_pool_capacity),
    .cfg_timeout       (cfg_timeout),
    .cfg_weights       (cfg_weights),
    .tick              (cfg_tick),
    .init_done         (init_done[3]),
    .count_clipped     (count_clipped[3]),
    .count_empty       (count_empty[3]),
    .count_reclaimed   (count_reclaimed[3]),
    .scan_en           (scan_en),
    .scan_in           (bank_scan_in[3]),
    .scan_out          (bank_scan_out[3])
  );

  cgs_bank u_bank4 (
    .clk               (clk),
    .rst_n             (bank_rst_n),
    .ev_valid          (bank_ev_valid[4]),
    .ev_data           (spine_data),
    .ev_credit         (bank_ev_credit[4]),
    .gnt_valid         (bank_gnt_valid[4]),
    .gnt_data          (bank_gnt_data[4]),
    .gnt_credit        (gnt_credit[4]),
    .gnt_first_credit  (gnt_first_credit[4]),
    .gnt_delivered     (gnt_delivered[4]),
    .gnt_delivered_age (gnt_delivered_age[4]),
    .cfg_credit_size   (cfg_credit_size),
    .cfg_pool_capacity (cfg_pool_capacity),
    .cfg_timeout       (cfg_timeout),
    .cfg_weights       (cfg_weights),
    .tick              (cfg_tick),
    .init_done         (init_done[4]),
    .count_clipped     (count_clipped[4]),
    .count_empty       (count_empty[4]),
    .count_reclaimed   (count_reclaimed[4]),
    .scan_en           (scan_en),
    .scan_in           (bank_scan_in[4]),
    .scan_out          (bank_scan_out[4])
  );

  cgs_bank u_bank5 (
    .clk               (clk),
    .rst_n             (bank_rst_n),
    .ev_valid          (bank_ev_valid[5]),
    .ev_data           (spine_data),
    .ev_credit         (bank_ev_credit[5]),
    .gnt_valid         (bank_gnt_valid[5]),
    .gnt_data          (bank_gnt_data[5]),
    .gnt_credit        (gnt_credit[5]),
    .gnt_first_credit  (gnt_first_credit[5]),
    .gnt_delivered     (gnt_delivered[5]),
    .gnt_delivered_age (gnt_delivered_age[5]),
    .cfg_credit_size   (cfg_credit_size),
    .cfg_pool_capacity (cfg_pool_capacity),
    .cfg_timeout       (cfg_timeout),
    .cfg_weights       (cfg_weights),
    .tick              (cfg_tick),
    .init_done         (init_done[5]),
    .count_clipped     (count_clipped[5]),
    .count_empty       (count_empty[5]),
    .count_reclaimed   (count_reclaimed[5]),
    .scan_en           (scan_en),
    .scan_in           (bank_scan_in[5]),
    .scan_out          (bank_scan_out[5])
  );

  cgs_bank u_bank6 (
    .clk               (clk),
    .rst_n             (bank_rst_n),
    .ev_valid          (bank_ev_valid[6]),
    .ev_data           (spine_data),
    .ev_credit         (bank_ev_credit[6]),
    .gnt_valid         (bank_gnt_valid[6]),
    .gnt_data          (bank_gnt_data[6]),
    .gnt_credit        (gnt_credit[6]),
    .gnt_first_credit  (gnt_first_credit[6]),
    .gnt_delivered     (gnt_delivered[6]),
    .gnt_delivered_age (gnt_delivered_age[6]),
    .cfg_credit_size   (cfg_credit_size),
    .cfg_pool_capacity (cfg_pool_capacity),
    .cfg_timeout       (cfg_timeout),
    .cfg_weights       (cfg_weights),
    .tick              (cfg_tick),
    .init_done         (init_done[6]),
    .count_clipped     (count_clipped[6]),
    .count_empty       (count_empty[6]),
    .count_reclaimed   (count_reclaimed[6]),
    .scan_en           (scan_en),
    .scan_in           (bank_scan_in[6]),
    .scan_out          (bank_scan_out[6])
  );

  cgs_bank u_bank7 (
    .clk               (clk),
    .rst_n             (bank_rst_n),
    .ev_valid          (bank_ev_valid[7]),
    .ev_data           (spine_data),
    .ev_credit         (bank_ev_credit[7]),
    .gnt_valid         (bank_gnt_valid[7]),
    .gnt_data          (bank_gnt_data[7]),
    .gnt_credit        (gnt_credit[7]),
    .gnt_first_credit  (gnt_first_credit[7]),
    .gnt_delivered     (gnt_delivered[7]),
    .gnt_delivered_age (gnt_delivered_age[7]),
    .cfg_credit_size   (cfg_credit_size),
    .cfg_pool_capacity (cfg_pool_capacity),
    .cfg_timeout       (cfg_timeout),
    .cfg_weights       (cfg_weights),
    .tick              (cfg_tick),
    .init_done         (init_done[7]),
    .count_clipped     (count_clipped[7]),
    .count_empty       (count_empty[7]),
    .count_reclaimed   (count_reclaimed[7]),
    .scan_en           (scan_en),
    .scan_in           (bank_scan_in[7]),
    .scan_out          (bank_scan_out[7])
  );

endmodule
