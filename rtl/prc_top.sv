// Top level of the precoder spine with its eight slices.
module prc_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lyr_valid,
  output logic        lyr_ready,
  input  logic [63:0] lyr_data,
  input  logic        lyr_last,

  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic [63:0] coef_data,
  input  logic        coef_last,

  output logic        ant0_valid,
  output logic        ant0_first,
  output logic [63:0] ant0_data,

  output logic        ant1_valid,
  output logic        ant1_first,
  output logic [63:0] ant1_data,

  output logic        ant2_valid,
  output logic        ant2_first,
  output logic [63:0] ant2_data,

  output logic        ant3_valid,
  output logic        ant3_first,
  output logic [63:0] ant3_data,

  output logic        ant4_valid,
  output logic        ant4_first,
  output logic [63:0] ant4_data,

  output logic        ant5_valid,
  output logic        ant5_first,
  output logic [63:0] ant5_data,

  output logic        ant6_valid,
  output logic        ant6_first,
  output logic [63:0] ant6_data,

  output logic        ant7_valid,
  output logic        ant7_first,
  output logic [63:0] ant7_data,

  output logic        sts_stale,
  output logic        sts_error,

  input  logic        scan_en,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  // TOP LOGIC RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // INGRESS AND SCHEDULER
  logic [2:0]  phase;
  logic        grant;
  logic        precode_launch;
  logic        symbol_open;
  logic        subcarrier_ready;
  logic [4:0]  sub_group;
  logic        sub_zero;
  logic        sub_first;
  logic        coef_head_valid;
  logic        coef_next_valid;
  logic        coef_pop;
  logic [4:0]  item_group;
  logic [6:0]  item_index;
  logic        item_complete;
  logic        config_start;
  logic        swap;
  logic        srs_accept;
  logic [4:0]  srs_group;
  logic        srs_group_busy;
  logic [31:0] formed;
  logic [4:0]  lambda_group;
  logic [15:0] lambda;

  // Bus item and inverse lanes into the root stage
  logic        bus_valid;
  logic [2:0]  bus_kind;
  logic [4:0]  bus_group;
  logic [6:0]  bus_index;
  logic        bus_keep;
  logic [63:0] bus_data;
  logic        inv_in_ready;
  logic        inv_out_valid;
  logic        inv_start;
  logic [15:0] inv_lambda;
  logic        inv_valid;
  logic        inv_first;
  logic [47:0] inv_data;

  prc_ingress u_ingress (
    .clk                (clk),
    .rst_n              (rst_q),
    .pin_rst_n          (rst_n),
    .lyr_valid          (lyr_valid),
    .lyr_ready          (lyr_ready),
    .lyr_data           (lyr_data),
    .lyr_last           (lyr_last),
    .coef_valid         (coef_valid),
    .coef_ready         (coef_ready),
    .coef_data          (coef_data),
    .coef_last          (coef_last),
    .sts_stale          (sts_stale),
    .sts_error          (sts_error),
    .phase              (phase),
    .grant              (grant),
    .precode_launch     (precode_launch),
    .symbol_open        (symbol_open),
    .subcarrier_ready   (subcarrier_ready),
    .sub_group          (sub_group),
    .sub_zero           (sub_zero),
    .sub_first          (sub_first),
    .coef_head_valid    (coef_head_valid),
    .coef_next_valid    (coef_next_valid),
    .coef_pop           (coef_pop),
    .item_data          (bus_data),
    .item_group         (item_group),
    .item_index         (item_index),
    .item_complete      (item_complete),
    .config_start       (config_start),
    .swap               (swap),
    .srs_accept         (srs_accept),
    .srs_group          (srs_group),
    .srs_group_busy     (srs_group_busy),
    .formed             (formed),
    .lambda_group       (lambda_group),
    .lambda             (lambda)
  );

  prc_scheduler u_scheduler (
    .clk                (clk),
    .rst_n              (rst_q),
    .phase              (phase),
    .grant              (grant),
    .precode_launch     (precode_launch),
    .symbol_open        (symbol_open),
    .subcarrier_ready   (subcarrier_ready),
    .sub_group          (sub_group),
    .sub_zero           (sub_zero),
    .sub_first          (sub_first),
    .coef_head_valid    (coef_head_valid),
    .coef_next_valid    (coef_next_valid),
    .coef_pop           (coef_pop),
    .item_group         (item_group),
    .item_index         (item_index),
    .item_complete      (item_complete),
    .config_start       (config_start),
    .swap               (swap),
    .srs_accept         (srs_accept),
    .srs_group          (srs_group),
    .srs_group_busy     (srs_group_busy),
    .formed             (formed),
    .lambda_group       (lambda_group),
    .lambda             (lambda),
    .bus_valid          (bus_valid),
    .bus_kind           (bus_kind),
    .bus_group          (bus_group),
    .bus_index          (bus_index),
    .bus_keep           (bus_keep),
    .inv_in_ready       (inv_in_ready),
    .inv_out_valid      (inv_out_valid),
    .inv_start          (inv_start),
    .inv_lambda         (inv_lambda)
  );

  // BROADCAST TREE
  logic        root_rst_n;
  logic        root_valid;
  logic [2:0]  root_kind;
  logic [4:0]  root_group;
  logic [6:0]  root_index;
  logic        root_keep;
  logic [63:0] root_data;
  logic        root_inv_valid;
  logic        root_inv_first;
  logic [47:0] root_inv_data;

  logic        west_rst_n;
  logic        west_valid;
  logic [2:0]  west_kind;
  logic [4:0]  west_group;
  logic [6:0]  west_index;
  logic        west_keep;
  logic [63:0] west_data;
  logic        west_inv_valid;
  logic        west_inv_first;
  logic [47:0] west_inv_data;

  logic        east_rst_n;
  logic        east_valid;
  logic [2:0]  east_kind;
  logic [4:0]  east_group;
  logic [6:0]  east_index;
  logic        east_keep;
  logic [63:0] east_data;
  logic        east_inv_valid;
  logic        east_inv_first;
  logic [47:0] east_inv_data;

  logic        leaf0_rst_n;
  logic        leaf0_valid;
  logic [2:0]  leaf0_kind;
  logic [4:0]  leaf0_group;
  logic [3:0]  leaf0_index;
  logic        leaf0_keep;
  logic [63:0] leaf0_data;
  logic        leaf0_inv_valid;
  logic        leaf0_inv_first;
  logic [47:0] leaf0_inv_data;

  logic        leaf1_rst_n;
  logic        leaf1_valid;
  logic [2:0]  leaf1_kind;
  logic [4:0]  leaf1_group;
  logic [3:0]  leaf1_index;
  logic        leaf1_keep;
  logic [63:0] leaf1_data;
  logic        leaf1_inv_valid;
  logic        leaf1_inv_first;
  logic [47:0] leaf1_inv_data;

  logic        leaf2_rst_n;
  logic        leaf2_valid;
  logic [2:0]  leaf2_kind;
  logic [4:0]  leaf2_group;
  logic [3:0]  leaf2_index;
  logic        leaf2_keep;
  logic [63:0] leaf2_data;
  logic        leaf2_inv_valid;
  logic        leaf2_inv_first;
  logic [47:0] leaf2_inv_data;

  logic        leaf3_rst_n;
  logic        leaf3_valid;
  logic [2:0]  leaf3_kind;
  logic [4:0]  leaf3_group;
  logic [3:0]  leaf3_index;
  logic        leaf3_keep;
  logic [63:0] leaf3_data;
  logic        leaf3_inv_valid;
  logic        leaf3_inv_first;
  logic [47:0] leaf3_inv_data;

  logic        leaf4_rst_n;
  logic        leaf4_valid;
  logic [2:0]  leaf4_kind;
  logic [4:0]  leaf4_group;
  logic [3:0]  leaf4_index;
  logic        leaf4_keep;
  logic [63:0] leaf4_data;
  logic        leaf4_inv_valid;
  logic        leaf4_inv_first;
  logic [47:0] leaf4_inv_data;

  logic        leaf5_rst_n;
  logic        leaf5_valid;
  logic [2:0]  leaf5_kind;
  logic [4:0]  leaf5_group;
  logic [3:0]  leaf5_index;
  logic        leaf5_keep;
  logic [63:0] leaf5_data;
  logic        leaf5_inv_valid;
  logic        leaf5_inv_first;
  logic [47:0] leaf5_inv_data;

  logic        leaf6_rst_n;
  logic        leaf6_valid;
  logic [2:0]  leaf6_kind;
  logic [4:0]  leaf6_group;
  logic [3:0]  leaf6_index;
  logic        leaf6_keep;
  logic [63:0] leaf6_data;
  logic        leaf6_inv_valid;
  logic        leaf6_inv_first;
  logic [47:0] leaf6_inv_data;

  logic        leaf7_rst_n;
  logic        leaf7_valid;
  logic [2:0]  leaf7_kind;
  logic [4:0]  leaf7_group;
  logic [3:0]  leaf7_index;
  logic        leaf7_keep;
  logic [63:0] leaf7_data;
  logic        leaf7_inv_valid;
  logic        leaf7_inv_first;
  logic [47:0] leaf7_inv_data;

  prc_bcast_stage #(
    .LEVEL(0),
    .SLICE(3'd0)
  ) u_bc_root (
    .clk           (clk),
    .scan_en       (scan_en),
    .in_rst_n      (rst_q),
    .in_valid      (bus_valid),
    .in_kind       (bus_kind),
    .in_group      (bus_group),
    .in_index      (bus_index),
    .in_keep       (bus_keep),
    .in_data       (bus_data),
    .in_inv_valid  (inv_valid),
    .in_inv_first  (inv_first),
    .in_inv_data   (inv_data),
    .out_rst_n     (root_rst_n),
    .out_valid     (root_valid),
    .out_kind      (root_kind),
    .out_group     (root_group),
    .out_index     (root_index),
    .out_keep      (root_keep),
    .out_data      (root_data),
    .out_inv_valid (root_inv_valid),
    .out_inv_first (root_inv_first),
    .out_inv_data  (root_inv_data)
  );

  prc_bcast_stage #(
    .LEVEL(1),
    .SLICE(3'd0)
  ) u_bc_west (
    .clk           (clk),
    .scan_en       (scan_en),
    .in_rst_n      (root_rst_n),
    .in_valid      (root_valid),
    .in_kind       (root_kind),
    .in_group      (root_group),
    .in_index      (root_index),
    .in_keep       (root_keep),
    .in_data       (root_data),
    .in_inv_valid  (root_inv_valid),
    .in_inv_first  (root_inv_first),
    .in_inv_data   (root_inv_data),
    .out_rst_n     (west_rst_n),
    .out_valid     (west_valid),
    .out_kind      (west_kind),
    .out_group     (west_group),
    .out_index     (west_index),
    .out_keep      (west_keep),
    .out_data      (west_data),
    .out_inv_valid (west_inv_valid),
    .out_inv_first (west_inv_first),
    .out_inv_data  (west_inv_data)
  );

  prc_bcast_stage #(
    .LEVEL(1),
    .SLICE(3'd4)
  ) u_bc_east (
    .clk           (clk),
    .scan_en       (scan_en),
    .in_rst_n      (root_rst_n),
    .in_valid      (root_valid),
    .in_kind       (root_kind),
    .in_group      (root_group),
    .in_index      (root_index),
    .in_keep       (root_keep),
    .in_data       (root_data),
    .in_inv_valid  (root_inv_valid),
    .in_inv_first  (root_inv_first),
    .in_inv_data   (root_inv_data),
    .out_rst_n     (east_rst_n),
    .out_valid     (east_valid),
    .out_kind      (east_kind),
    .out_group     (east_group),
    .out_index     (east_index),
    .out_keep      (east_keep),
    .out_data      (east_data),
    .out_inv_valid (east_inv_valid),
    .out_inv_first (east_inv_first),
    .out_inv_data  (east_inv_data)
  );

  prc_bcast_stage #(
    .LEVEL(2),
    .SLICE(3'd0)
  ) u_bc_leaf0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .in_rst_n      (west_rst_n),
    .in_valid      (west_valid),
    .in_kind       (west_kind),
    .in_group      (west_group),
    .in_index      (west_index),
    .in_keep       (west_keep),
    .in_data       (west_data),
    .in_inv_valid  (west_inv_valid),
    .in_inv_first  (west_inv_first),
    .in_inv_data   (west_inv_data),
    .out_rst_n     (leaf0_rst_n),
    .out_valid     (leaf0_valid),
    .out_kind      (leaf0_kind),
    .out_group     (leaf0_group),
    .out_index     (leaf0_index),
    .out_keep      (leaf0_keep),
    .out_data      (leaf0_data),
    .out_inv_valid (leaf0_inv_valid),
    .out_inv_first (leaf0_inv_first),
    .out_inv_data  (leaf0_inv_data)
  );

  prc_bcast_stage #(
    .LEVEL(2),
    .SLICE(3'd1)
  ) u_bc_leaf1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .in_rst_n      (west_rst_n),
    .in_valid      (west_valid),
    .in_kind       (west_kind),
    .in_group      (west_group),
    .in_index      (west_index),
    .in_keep       (west_keep),
    .in_data       (west_data),
    .in_inv_valid  (west_inv_valid),
    .in_inv_first  (west_inv_first),
    .in_inv_data   (west_inv_data),
    .out_rst_n     (leaf1_rst_n),
    .out_valid     (leaf1_valid),
    .out_kind      (leaf1_kind),
    .out_group     (leaf1_group),
    .out_index     (leaf1_index),
    .out_keep      (leaf1_keep),
    .out_data      (leaf1_data),
    .out_inv_valid (leaf1_inv_valid),
    .out_inv_first (leaf1_inv_first),
    .out_inv_data  (leaf1_inv_data)
  );

  prc_bcast_stage #(
    .LEVEL(2),
    .SLICE(3'd2)
  ) u_bc_leaf2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .in_rst_n      (west_rst_n),
    .in_valid      (west_valid),
    .in_kind       (west_kind),
    .in_group      (west_group),
    .in_index      (west_index),
    .in_keep       (west_keep),
    .in_data       (west_data),
    .in_inv_valid  (west_inv_valid),
    .in_inv_first  (west_inv_first),
    .in_inv_data   (west_inv_data),
    .out_rst_n     (leaf2_rst_n),
    .out_valid     (leaf2_valid),
    .out_kind      (leaf2_kind),
    .out_group     (leaf2_group),
    .out_index     (leaf2_index),
    .out_keep      (leaf2_keep),
    .out_data      (leaf2_data),
    .out_inv_valid (leaf2_inv_valid),
    .out_inv_first (leaf2_inv_first),
    .out_inv_data  (leaf2_inv_data)
  );

  prc_bcast_stage #(
    .LEVEL(2),
    .SLICE(3'd3)
  ) u_bc_leaf3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .in_rst_n      (west_rst_n),
    .in_valid      (west_valid),
    .in_kind       (west_kind),
    .in_group      (west_group),
    .in_index      (west_index),
    .in_keep       (west_keep),
    .in_data       (west_data),
    .in_inv_valid  (west_inv_valid),
    .in_inv_first  (west_inv_first),
    .in_inv_data   (west_inv_data),
    .out_rst_n     (leaf3_rst_n),
    .out_valid     (leaf3_valid),
    .out_kind      (leaf3_kind),
    .out_group     (leaf3_group),
    .out_index     (leaf3_index),
    .out_keep      (leaf3_keep),
    .out_data      (leaf3_data),
    .out_inv_valid (leaf3_inv_valid),
    .out_inv_first (leaf3_inv_first),
    .out_inv_data  (leaf3_inv_data)
  );

  prc_bcast_stage #(
    .LEVEL(2),
    .SLICE(3'd4)
  ) u_bc_leaf4 (
    .clk           (clk),
    .scan_en       (scan_en),
    .in_rst_n      (east_rst_n),
    .in_valid      (east_valid),
    .in_kind       (east_kind),
    .in_group      (east_group),
    .in_index      (east_index),
    .in_keep       (east_keep),
    .in_data       (east_data),
    .in_inv_valid  (east_inv_valid),
    .in_inv_first  (east_inv_first),
    .in_inv_data   (east_inv_data),
    .out_rst_n     (leaf4_rst_n),
    .out_valid     (leaf4_valid),
    .out_kind      (leaf4_kind),
    .out_group     (leaf4_group),
    .out_index     (leaf4_index),
    .out_keep      (leaf4_keep),
    .out_data      (leaf4_data),
    .out_inv_valid (leaf4_inv_valid),
    .out_inv_first (leaf4_inv_first),
    .out_inv_data  (leaf4_inv_data)
  );

  prc_bcast_stage #(
    .LEVEL(2),
    .SLICE(3'd5)
  ) u_bc_leaf5 (
    .clk           (clk),
    .scan_en       (scan_en),
    .in_rst_n      (east_rst_n),
    .in_valid      (east_valid),
    .in_kind       (east_kind),
    .in_group      (east_group),
    .in_index      (east_index),
    .in_keep       (east_keep),
    .in_data       (east_data),
    .in_inv_valid  (east_inv_valid),
    .in_inv_first  (east_inv_first),
    .in_inv_data   (east_inv_data),
    .out_rst_n     (leaf5_rst_n),
    .out_valid     (leaf5_valid),
    .out_kind      (leaf5_kind),
    .out_group     (leaf5_group),
    .out_index     (leaf5_index),
    .out_keep      (leaf5_keep),
    .out_data      (leaf5_data),
    .out_inv_valid (leaf5_inv_valid),
    .out_inv_first (leaf5_inv_first),
    .out_inv_data  (leaf5_inv_data)
  );

  prc_bcast_stage #(
    .LEVEL(2),
    .SLICE(3'd6)
  ) u_bc_leaf6 (
    .clk           (clk),
    .scan_en       (scan_en),
    .in_rst_n      (east_rst_n),
    .in_valid      (east_valid),
    .in_kind       (east_kind),
    .in_group      (east_group),
    .in_index      (east_index),
    .in_keep       (east_keep),
    .in_data       (east_data),
    .in_inv_valid  (east_inv_valid),
    .in_inv_first  (east_inv_first),
    .in_inv_data   (east_inv_data),
    .out_rst_n     (leaf6_rst_n),
    .out_valid     (leaf6_valid),
    .out_kind      (leaf6_kind),
    .out_group     (leaf6_group),
    .out_index     (leaf6_index),
    .out_keep      (leaf6_keep),
    .out_data      (leaf6_data),
    .out_inv_valid (leaf6_inv_valid),
    .out_inv_first (leaf6_inv_first),
    .out_inv_data  (leaf6_inv_data)
  );

  prc_bcast_stage #(
    .LEVEL(2),
    .SLICE(3'd7)
  ) u_bc_leaf7 (
    .clk           (clk),
    .scan_en       (scan_en),
    .in_rst_n      (east_rst_n),
    .in_valid      (east_valid),
    .in_kind       (east_kind),
    .in_group      (east_group),
    .in_index      (east_index),
    .in_keep       (east_keep),
    .in_data       (east_data),
    .in_inv_valid  (east_inv_valid),
    .in_inv_first  (east_inv_first),
    .in_inv_data   (east_inv_data),
    .out_rst_n     (leaf7_rst_n),
    .out_valid     (leaf7_valid),
    .out_kind      (leaf7_kind),
    .out_group     (leaf7_group),
    .out_index     (leaf7_index),
    .out_keep      (leaf7_keep),
    .out_data      (leaf7_data),
    .out_inv_valid (leaf7_inv_valid),
    .out_inv_first (leaf7_inv_first),
    .out_inv_data  (leaf7_inv_data)
  );

  // SLICES
  logic        gram0_valid;
  logic [47:0] gram0_data;
  logic        gram1_valid;
  logic [47:0] gram1_data;
  logic        gram2_valid;
  logic [47:0] gram2_data;
  logic        gram3_valid;
  logic [47:0] gram3_data;
  logic        gram4_valid;
  logic [47:0] gram4_data;
  logic        gram5_valid;
  logic [47:0] gram5_data;
  logic        gram6_valid;
  logic [47:0] gram6_data;
  logic        gram7_valid;
  logic [47:0] gram7_data;

  prc_slice u_slice0 (
    .clk        (clk),
    .rst_n      (leaf0_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .bc_valid   (leaf0_valid),
    .bc_kind    (leaf0_kind),
    .bc_group   (leaf0_group),
    .bc_index   (leaf0_index),
    .bc_data    (leaf0_data),
    .bc_keep    (leaf0_keep),
    .inv_valid  (leaf0_inv_valid),
    .inv_first  (leaf0_inv_first),
    .inv_data   (leaf0_inv_data),
    .gram_valid (gram0_valid),
    .gram_data  (gram0_data),
    .ant_valid  (ant0_valid),
    .ant_first  (ant0_first),
    .ant_data   (ant0_data)
  );

  prc_slice u_slice1 (
    .clk        (clk),
    .rst_n      (leaf1_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .bc_valid   (leaf1_valid),
    .bc_kind    (leaf1_kind),
    .bc_group   (leaf1_group),
    .bc_index   (leaf1_index),
    .bc_data    (leaf1_data),
    .bc_keep    (leaf1_keep),
    .inv_valid  (leaf1_inv_valid),
    .inv_first  (leaf1_inv_first),
    .inv_data   (leaf1_inv_data),
    .gram_valid (gram1_valid),
    .gram_data  (gram1_data),
    .ant_valid  (ant1_valid),
    .ant_first  (ant1_first),
    .ant_data   (ant1_data)
  );

  prc_slice u_slice2 (
    .clk        (clk),
    .rst_n      (leaf2_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .bc_valid   (leaf2_valid),
    .bc_kind    (leaf2_kind),
    .bc_group   (leaf2_group),
    .bc_index   (leaf2_index),
    .bc_data    (leaf2_data),
    .bc_keep    (leaf2_keep),
    .inv_valid  (leaf2_inv_valid),
    .inv_first  (leaf2_inv_first),
    .inv_data   (leaf2_inv_data),
    .gram_valid (gram2_valid),
    .gram_data  (gram2_data),
    .ant_valid  (ant2_valid),
    .ant_first  (ant2_first),
    .ant_data   (ant2_data)
  );

  prc_slice u_slice3 (
    .clk        (clk),
    .rst_n      (leaf3_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .bc_valid   (leaf3_valid),
    .bc_kind    (leaf3_kind),
    .bc_group   (leaf3_group),
    .bc_index   (leaf3_index),
    .bc_data    (leaf3_data),
    .bc_keep    (leaf3_keep),
    .inv_valid  (leaf3_inv_valid),
    .inv_first  (leaf3_inv_first),
    .inv_data   (leaf3_inv_data),
    .gram_valid (gram3_valid),
    .gram_data  (gram3_data),
    .ant_valid  (ant3_valid),
    .ant_first  (ant3_first),
    .ant_data   (ant3_data)
  );

  prc_slice u_slice4 (
    .clk        (clk),
    .rst_n      (leaf4_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16]),
    .bc_valid   (leaf4_valid),
    .bc_kind    (leaf4_kind),
    .bc_group   (leaf4_group),
    .bc_index   (leaf4_index),
    .bc_data    (leaf4_data),
    .bc_keep    (leaf4_keep),
    .inv_valid  (leaf4_inv_valid),
    .inv_first  (leaf4_inv_first),
    .inv_data   (leaf4_inv_data),
    .gram_valid (gram4_valid),
    .gram_data  (gram4_data),
    .ant_valid  (ant4_valid),
    .ant_first  (ant4_first),
    .ant_data   (ant4_data)
  );

  prc_slice u_slice5 (
    .clk        (clk),
    .rst_n      (leaf5_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20]),
    .bc_valid   (leaf5_valid),
    .bc_kind    (leaf5_kind),
    .bc_group   (leaf5_group),
    .bc_index   (leaf5_index),
    .bc_data    (leaf5_data),
    .bc_keep    (leaf5_keep),
    .inv_valid  (leaf5_inv_valid),
    .inv_first  (leaf5_inv_first),
    .inv_data   (leaf5_inv_data),
    .gram_valid (gram5_valid),
    .gram_data  (gram5_data),
    .ant_valid  (ant5_valid),
    .ant_first  (ant5_first),
    .ant_data   (ant5_data)
  );

  prc_slice u_slice6 (
    .clk        (clk),
    .rst_n      (leaf6_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24]),
    .bc_valid   (leaf6_valid),
    .bc_kind    (leaf6_kind),
    .bc_group   (leaf6_group),
    .bc_index   (leaf6_index),
    .bc_data    (leaf6_data),
    .bc_keep    (leaf6_keep),
    .inv_valid  (leaf6_inv_valid),
    .inv_first  (leaf6_inv_first),
    .inv_data   (leaf6_inv_data),
    .gram_valid (gram6_valid),
    .gram_data  (gram6_data),
    .ant_valid  (ant6_valid),
    .ant_first  (ant6_first),
    .ant_data   (ant6_data)
  );

  prc_slice u_slice7 (
    .clk        (clk),
    .rst_n      (leaf7_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28]),
    .bc_valid   (leaf7_valid),
    .bc_kind    (leaf7_kind),
    .bc_group   (leaf7_group),
    .bc_index   (leaf7_index),
    .bc_data    (leaf7_data),
    .bc_keep    (leaf7_keep),
    .inv_valid  (leaf7_inv_valid),
    .inv_first  (leaf7_inv_first),
    .inv_data   (leaf7_inv_data),
    .gram_valid (gram7_valid),
    .gram_data  (gram7_data),
    .ant_valid  (ant7_valid),
    .ant_first  (ant7_first),
    .ant_data   (ant7_data)
  );

  // The top's own scan chains are stitched after placement
  assign scan_out[35:32] = 4'd0;

  // GRAM PARTIAL REGISTERS
  // Each slice's partial is registered next to its Gram pins before any logic,
  // with the reset of the first adder that takes it.
  logic        gram0_q_valid;
  logic [47:0] gram0_q_data;
  logic        gram1_q_valid;
  logic [47:0] gram1_q_data;
  logic        gram2_q_valid;
  logic [47:0] gram2_q_data;
  logic        gram3_q_valid;
  logic [47:0] gram3_q_data;
  logic        gram4_q_valid;
  logic [47:0] gram4_q_data;
  logic        gram5_q_valid;
  logic [47:0] gram5_q_data;
  logic        gram6_q_valid;
  logic [47:0] gram6_q_data;
  logic        gram7_q_valid;
  logic [47:0] gram7_q_data;

  prc_gram_reg u_gram_reg0 (
    .clk       (clk),
    .rst_n     (west_rst_n),
    .scan_en   (scan_en),
    .in_valid  (gram0_valid),
    .in_data   (gram0_data),
    .out_valid (gram0_q_valid),
    .out_data  (gram0_q_data)
  );

  prc_gram_reg u_gram_reg1 (
    .clk       (clk),
    .rst_n     (west_rst_n),
    .scan_en   (scan_en),
    .in_valid  (gram1_valid),
    .in_data   (gram1_data),
    .out_valid (gram1_q_valid),
    .out_data  (gram1_q_data)
  );

  prc_gram_reg u_gram_reg2 (
    .clk       (clk),
    .rst_n     (west_rst_n),
    .scan_en   (scan_en),
    .in_valid  (gram2_valid),
    .in_data   (gram2_data),
    .out_valid (gram2_q_valid),
    .out_data  (gram2_q_data)
  );

  prc_gram_reg u_gram_reg3 (
    .clk       (clk),
    .rst_n     (west_rst_n),
    .scan_en   (scan_en),
    .in_valid  (gram3_valid),
    .in_data   (gram3_data),
    .out_valid (gram3_q_valid),
    .out_data  (gram3_q_data)
  );

  prc_gram_reg u_gram_reg4 (
    .clk       (clk),
    .rst_n     (east_rst_n),
    .scan_en   (scan_en),
    .in_valid  (gram4_valid),
    .in_data   (gram4_data),
    .out_valid (gram4_q_valid),
    .out_data  (gram4_q_data)
  );

  prc_gram_reg u_gram_reg5 (
    .clk       (clk),
    .rst_n     (east_rst_n),
    .scan_en   (scan_en),
    .in_valid  (gram5_valid),
    .in_data   (gram5_data),
    .out_valid (gram5_q_valid),
    .out_data  (gram5_q_data)
  );

  prc_gram_reg u_gram_reg6 (
    .clk       (clk),
    .rst_n     (east_rst_n),
    .scan_en   (scan_en),
    .in_valid  (gram6_valid),
    .in_data   (gram6_data),
    .out_valid (gram6_q_valid),
    .out_data  (gram6_q_data)
  );

  prc_gram_reg u_gram_reg7 (
    .clk       (clk),
    .rst_n     (east_rst_n),
    .scan_en   (scan_en),
    .in_valid  (gram7_valid),
    .in_data   (gram7_data),
    .out_valid (gram7_q_valid),
    .out_data  (gram7_q_data)
  );

  // GRAM REDUCTION TREE
  logic        sum1_0_valid;
  logic [49:0] sum1_0_data;
  logic        sum1_1_valid;
  logic [49:0] sum1_1_data;
  logic        sum1_2_valid;
  logic [49:0] sum1_2_data;
  logic        sum1_3_valid;
  logic [49:0] sum1_3_data;
  logic        sum2_0_valid;
  logic [51:0] sum2_0_data;
  logic        sum2_1_valid;
  logic [51:0] sum2_1_data;
  logic        sum3_valid;
  logic [53:0] sum3_data;

  prc_gram_add #(
    .WIDTH(24)
  ) u_gram_add_l1_0 (
    .clk       (clk),
    .rst_n     (west_rst_n),
    .scan_en   (scan_en),
    .a_valid   (gram0_q_valid),
    .a_data    (gram0_q_data),
    .b_valid   (gram1_q_valid),
    .b_data    (gram1_q_data),
    .sum_valid (sum1_0_valid),
    .sum_data  (sum1_0_data)
  );

  prc_gram_add #(
    .WIDTH(24)
  ) u_gram_add_l1_1 (
    .clk       (clk),
    .rst_n     (west_rst_n),
    .scan_en   (scan_en),
    .a_valid   (gram2_q_valid),
    .a_data    (gram2_q_data),
    .b_valid   (gram3_q_valid),
    .b_data    (gram3_q_data),
    .sum_valid (sum1_1_valid),
    .sum_data  (sum1_1_data)
  );

  prc_gram_add #(
    .WIDTH(24)
  ) u_gram_add_l1_2 (
    .clk       (clk),
    .rst_n     (east_rst_n),
    .scan_en   (scan_en),
    .a_valid   (gram4_q_valid),
    .a_data    (gram4_q_data),
    .b_valid   (gram5_q_valid),
    .b_data    (gram5_q_data),
    .sum_valid (sum1_2_valid),
    .sum_data  (sum1_2_data)
  );

  prc_gram_add #(
    .WIDTH(24)
  ) u_gram_add_l1_3 (
    .clk       (clk),
    .rst_n     (east_rst_n),
    .scan_en   (scan_en),
    .a_valid   (gram6_q_valid),
    .a_data    (gram6_q_data),
    .b_valid   (gram7_q_valid),
    .b_data    (gram7_q_data),
    .sum_valid (sum1_3_valid),
    .sum_data  (sum1_3_data)
  );

  prc_gram_add #(
    .WIDTH(25)
  ) u_gram_add_l2_0 (
    .clk       (clk),
    .rst_n     (west_rst_n),
    .scan_en   (scan_en),
    .a_valid   (sum1_0_valid),
    .a_data    (sum1_0_data),
    .b_valid   (sum1_1_valid),
    .b_data    (sum1_1_data),
    .sum_valid (sum2_0_valid),
    .sum_data  (sum2_0_data)
  );

  prc_gram_add #(
    .WIDTH(25)
  ) u_gram_add_l2_1 (
    .clk       (clk),
    .rst_n     (east_rst_n),
    .scan_en   (scan_en),
    .a_valid   (sum1_2_valid),
    .a_data    (sum1_2_data),
    .b_valid   (sum1_3_valid),
    .b_data    (sum1_3_data),
    .sum_valid (sum2_1_valid),
    .sum_data  (sum2_1_data)
  );

  prc_gram_add #(
    .WIDTH(26)
  ) u_gram_add_l3 (
    .clk       (clk),
    .rst_n     (root_rst_n),
    .scan_en   (scan_en),
    .a_valid   (sum2_0_valid),
    .a_data    (sum2_0_data),
    .b_valid   (sum2_1_valid),
    .b_data    (sum2_1_data),
    .sum_valid (sum3_valid),
    .sum_data  (sum3_data)
  );

  // INVERSION ENGINE
  // Its reset follows the top logic's a cycle later, so it can still drive
  // two beats after a reset begins. The root stage is in reset then and
  // drops them.
  prc_inverse u_inverse (
    .clk        (clk),
    .rst_n      (root_rst_n),
    .in_valid   (sum3_valid),
    .in_data    (sum3_data),
    .in_lambda  (inv_lambda),
    .in_ready   (inv_in_ready),
    .out_valid  (inv_out_valid),
    .out_start  (inv_start),
    .lane_valid (inv_valid),
    .lane_first (inv_first),
    .lane_data  (inv_data)
  );

`ifndef SYNTHESIS
  // SHADOW OF THE OLD SELECTION
  // The launch mux and the inverse element mux as they stood in the
  // scheduler, rebuilt from the ingress's storage, the scheduler's count and
  // the engine's result register.
  localparam logic [2:0] KIND_PRECODE = 3'd0;
  localparam logic [2:0] KIND_LAYER   = 3'd1;
  localparam logic [2:0] KIND_COEF    = 3'd2;
  localparam logic [2:0] KIND_GRAM    = 3'd3;

  logic [63:0] shadow_data;
  logic [4:0]  shadow_group;
  logic [6:0]  shadow_index;
  logic        shadow_complete;
  logic        shadow_inv_valid;
  logic        shadow_inv_first;

  always_comb begin
    shadow_data = u_ingress.queue_data[u_ingress.read_pointer];
    if (bus_kind == KIND_PRECODE) begin
      shadow_data = u_ingress.beat0;
    end else if (bus_kind == KIND_LAYER) begin
      shadow_data = u_ingress.beat1;
    end
    shadow_group = u_ingress.queue_group[u_ingress.read_pointer];
    shadow_index = u_ingress.queue_index[u_ingress.read_pointer];
    shadow_complete = u_ingress.queue_complete[u_ingress.read_pointer];
    shadow_inv_valid = u_scheduler.inv_active;
    shadow_inv_first = u_scheduler.inv_active && u_scheduler.inv_count == 4'd0;
  end

  always_ff @(posedge clk) begin
    if (rst_q && bus_valid) begin
      if (bus_kind == KIND_PRECODE || bus_kind == KIND_LAYER || bus_kind == KIND_COEF) begin
        assert (bus_data == shadow_data) else $error("bus item data differs from the launch mux");
      end
      if (bus_kind == KIND_COEF) begin
        assert (bus_keep && bus_group == shadow_group && bus_index == shadow_index && item_complete == shadow_complete)
          else $error("COEF item group, index or completion flag differs from the queue head");
      end
    end
    if (rst_q && root_rst_n) begin
      assert (inv_valid == shadow_inv_valid && inv_first == shadow_inv_first)
        else $error("inverse beat out of step with the scheduler's count");
      if (inv_valid) begin
        assert (inv_data == u_inverse.result[u_scheduler.inv_count]) else $error("inverse beat differs from the element mux");
      end
    end
  end

  // GRAM PATH TO THE ENGINE
  // Element (k,u) of a GRAM item launched in cycle L is at the engine's input
  // in cycle L + 22 + u - k, in slot 3k - k(k-1)/2 + u - k of its bank. A cycle
  // is judged one cycle late, when it is known whether the engine's own reset
  // dropped what it took.
  localparam int GRAM_LATENCY = 22;
  localparam int ROW_START [4] = '{0, 4, 7, 9};

  bit     expect_valid [64];
  int     expect_index [64];
  int     expect_group [64];
  longint expect_cycle [64];
  longint expect_launch [64];
  longint check_cycle = 0;
  longint top_reset_last = -1;
  longint arrival_last = -1000;
  longint drain_end_last = -1000;
  int     gram_launches = 0;
  int     gram_arrivals = 0;
  int     drain_ends = 0;
  int     fill_group = -1;
  bit     launch_armed = 0;
  bit     bank_armed = 0;
  logic       last_root_rst_n = 1'b0;
  logic       last_in_valid;
  logic       last_in_ready;
  logic [3:0] last_bank_count;

  // The scheduler keeps two cycles for in_ready to answer the last element
  // and two more as margin, so a drain ends four cycles after it at the
  // earliest. Stage value 1 is the scheduler's JOB_DRAIN.
  always @(posedge clk) begin
    automatic longint at = check_cycle - 1;
    automatic int     slot = int'((check_cycle - 1) % 64);
    automatic bit     expected;
    automatic bit     drain_end = 1'b0;

    for (int j = 0; j < 2; j++) begin
      if (u_scheduler.job_valid[j] && u_scheduler.job_stage[j] == 3'd1 && u_scheduler.job_timer[j] == 5'd0) begin
        drain_end = 1'b1;
      end
    end

    if (!rst_q) begin
      launch_armed = 1;
      top_reset_last = check_cycle;
    end else if (launch_armed) begin
      if (bus_valid && bus_kind == KIND_GRAM) begin
        automatic int row = int'(bus_index[1:0]);
        gram_launches++;
        for (int u = row; u < 4; u++) begin
          automatic longint when = check_cycle + GRAM_LATENCY + u - row;
          automatic int     place = int'(when % 64);
          expect_valid[place] = 1;
          expect_cycle[place] = when;
          expect_index[place] = ROW_START[row] + u - row;
          expect_group[place] = int'(bus_group);
          expect_launch[place] = check_cycle;
        end
      end
      if (drain_end) begin
        assert (check_cycle - arrival_last >= 4)
          else $error("a forming job ended its drain %0d cycles after a Gram element reached the engine",
                      check_cycle - arrival_last);
        drain_end_last = check_cycle;
        drain_ends++;
      end
    end

    if (bank_armed && at >= 0) begin
      expected = expect_valid[slot] && expect_cycle[slot] == at
                 && !(expect_launch[slot] <= top_reset_last && top_reset_last <= at);
      if (last_root_rst_n && root_rst_n) begin
        if (last_in_valid) begin
          assert (expected)
            else $error("a Gram element reached the engine in cycle %0d that no GRAM item launched since the last reset puts there", at);
          if (expected) begin
            assert (last_bank_count == 4'(expect_index[slot]))
              else $error("Gram element %0d went into slot %0d of the engine's input bank", expect_index[slot], last_bank_count);
            if (expect_index[slot] == 0) begin
              assert (last_in_ready) else $error("element 0 of a Gram matrix reached the engine while in_ready was low");
              fill_group = expect_group[slot];
            end else begin
              assert (expect_group[slot] == fill_group)
                else $error("Gram elements of groups %0d and %0d in one fill of the input bank", fill_group, expect_group[slot]);
            end
          end
          assert (!(at - drain_end_last >= -3 && at - drain_end_last < 22))
            else $error("a Gram element reached the engine %0d cycles after its job ended the drain", at - drain_end_last);
          arrival_last = at;
          gram_arrivals++;
        end else begin
          assert (!expected) else $error("the Gram element expected at the engine in cycle %0d did not arrive", at);
        end
      end
      if (expect_cycle[slot] == at) begin
        expect_valid[slot] = 0;
      end
    end

    if (!root_rst_n) begin
      bank_armed = 1;
    end
    last_root_rst_n = root_rst_n;
    last_in_valid = sum3_valid;
    last_in_ready = inv_in_ready;
    last_bank_count = u_inverse.bank_count;
    check_cycle++;
  end

  final begin
    if (gram_launches > 0 && (gram_arrivals == 0 || drain_ends == 0)) begin
      $error("%0d GRAM items launched, but %0d Gram elements and %0d drain ends were checked",
             gram_launches, gram_arrivals, drain_ends);
    end
  end
`endif
endmodule
