// Brisling-RXIC top level: four chain partitions over a band of top logic.
// The top takes the TX samples, forms the history of transmit terms, holds the
// weight banks and the registers, and registers every bus to and from the
// chains. A free-running 8-cycle beat, started by the core reset, times the
// TX pop, the history schedule and through it every chain's frame grid.

module brisling_rxic
  import brx_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        rx_clk0,
  input  logic        rx_rst_n0,
  input  logic [31:0] rx_data0,
  input  logic        rx_valid0,
  output logic [31:0] res_data0,
  output logic        res_valid0,

  input  logic        rx_clk1,
  input  logic        rx_rst_n1,
  input  logic [31:0] rx_data1,
  input  logic        rx_valid1,
  output logic [31:0] res_data1,
  output logic        res_valid1,

  input  logic        rx_clk2,
  input  logic        rx_rst_n2,
  input  logic [31:0] rx_data2,
  input  logic        rx_valid2,
  output logic [31:0] res_data2,
  output logic        res_valid2,

  input  logic        rx_clk3,
  input  logic        rx_rst_n3,
  input  logic [31:0] rx_data3,
  input  logic        rx_valid3,
  output logic [31:0] res_data3,
  output logic        res_valid3,

  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic [31:0] tx_data,
  input  logic        tx_valid,

  input  logic        pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic          scan_clk,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [NS-1:0] scan_in,
  output logic [NS-1:0] scan_out
);

  localparam int BUS_STAGES = 4;

  // test clock muxes
  logic core_clk_mux;
  logic tx_clk_mux;
  logic pclk_mux;
  logic rx_clk_mux [4];

  brx_clkmux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_test  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (core_clk_mux)
  );

  brx_clkmux u_tx_clk_mux (
    .clk_func  (tx_clk),
    .clk_test  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (tx_clk_mux)
  );

  brx_clkmux u_pclk_mux (
    .clk_func  (pclk),
    .clk_test  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (pclk_mux)
  );

  brx_clkmux u_rx_clk_mux0 (
    .clk_func  (rx_clk0),
    .clk_test  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (rx_clk_mux[0])
  );

  brx_clkmux u_rx_clk_mux1 (
    .clk_func  (rx_clk1),
    .clk_test  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (rx_clk_mux[1])
  );

  brx_clkmux u_rx_clk_mux2 (
    .clk_func  (rx_clk2),
    .clk_test  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (rx_clk_mux[2])
  );

  brx_clkmux u_rx_clk_mux3 (
    .clk_func  (rx_clk3),
    .clk_test  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (rx_clk_mux[3])
  );

  // reset synchronizers
  logic core_rst_sync_n;
  logic tx_any_rst_n;
  logic tx_write_rst_n;
  logic tx_read_rst_n;
  logic apb_rst_sync_n;
  logic core_up;

  brx_rst_sync u_core_rst (
    .clk         (core_clk_mux),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_sync_n)
  );

  // The TX FIFO is cleared by its own reset and by the core reset.
  assign tx_any_rst_n = tx_rst_n & core_rst_n;

  brx_rst_sync u_tx_write_rst (
    .clk         (tx_clk_mux),
    .rst_n_async (tx_any_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (tx_write_rst_n)
  );

  brx_rst_sync u_tx_read_rst (
    .clk         (core_clk_mux),
    .rst_n_async (tx_any_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (tx_read_rst_n)
  );

  brx_rst_sync u_apb_rst (
    .clk         (pclk_mux),
    .rst_n_async (apb_presetn),
    .scan_mode   (scan_mode),
    .rst_n       (apb_rst_sync_n)
  );

  // core reset as seen on pclk, so that an access ends at once while it lasts
  brx_rst_sync u_core_up (
    .clk         (pclk_mux),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_up)
  );

  // beat
  logic [2:0] slot;

  brx_beat u_beat (
    .clk   (core_clk_mux),
    .rst_n (core_rst_sync_n),
    .slot  (slot)
  );

  // TX intake and terms
  logic [31:0] tx_sample;
  logic        tx_under_west;
  logic        tx_over_west;
  logic [63:0] term;

  brx_tx_intake u_tx (
    .tx_clk      (tx_clk_mux),
    .tx_rst_n    (tx_write_rst_n),
    .scan_en     (scan_en),
    .tx_data     (tx_data),
    .tx_valid    (tx_valid),
    .clk         (core_clk_mux),
    .rd_rst_n    (tx_read_rst_n),
    .slot        (slot),
    .sample      (tx_sample),
    .under_event (tx_under_west),
    .over_event  (tx_over_west)
  );

  brx_termgen u_termgen (
    .clk    (core_clk_mux),
    .sample (tx_sample),
    .word   (term)
  );

  // history
  logic [31:0] delay_east;
  logic [31:0] delay_west;
  logic [3:0][63:0] hist_data;
  logic [3:0]  hist_valid;

  brx_txh u_txh (
    .clk        (core_clk_mux),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .slot       (slot),
    .term       (term),
    .delay      (delay_west),
    .read_data  (hist_data),
    .read_valid (hist_valid)
  );

  // The delays and the TX status cross the strip between the west column and the registers.
  brx_pipe #(.WIDTH(32), .DEPTH(BUS_STAGES)) u_delay_pipe (
    .clk (core_clk_mux),
    .d   (delay_east),
    .q   (delay_west)
  );

  logic tx_under_east;
  logic tx_over_east;

  brx_pipe_rst #(.WIDTH(2), .DEPTH(BUS_STAGES)) u_tx_status_pipe (
    .clk   (core_clk_mux),
    .rst_n (core_rst_sync_n),
    .d     ({tx_over_west, tx_under_west}),
    .q     ({tx_over_east, tx_under_east})
  );

  // APB slave and handshake
  logic        req_pclk;
  logic        req_core;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        req_write;
  logic        ack_core;
  logic        ack_pclk;
  logic [31:0] ack_rdata;
  logic        ack_err;

  brx_apb_slave u_apb (
    .pclk      (pclk_mux),
    .rst_n     (apb_rst_sync_n),
    .core_up   (core_up),
    .psel      (apb_psel),
    .penable   (apb_penable),
    .pwrite    (apb_pwrite),
    .paddr     (apb_paddr),
    .pwdata    (apb_pwdata),
    .pstrb     (apb_pstrb),
    .prdata    (apb_prdata),
    .pready    (apb_pready),
    .pslverr   (apb_pslverr),
    .req       (req_pclk),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .req_write (req_write),
    .ack       (ack_pclk),
    .ack_rdata (ack_rdata),
    .ack_err   (ack_err)
  );

  brx_sync #(.WIDTH(1)) u_req_sync (
    .clk (core_clk_mux),
    .d   (req_pclk),
    .q   (req_core)
  );

  brx_sync #(.WIDTH(1)) u_ack_sync (
    .clk (pclk_mux),
    .d   (ack_core),
    .q   (ack_pclk)
  );

  // registers
  logic [2:0]  gain;
  logic [3:0]  set_we;
  logic [3:0]  set_addr;
  logic [23:0] set_data;
  logic [3:0]  status [4];

  // engine bus, east to west through the ports, and answers west to east
  logic        op_rd [5];
  logic        op_wr [5];
  logic        op_all [5];
  logic [1:0]  op_chain [5];
  logic [1:0]  op_slice [5];
  logic [5:0]  op_addr [5];
  logic [63:0] op_wdata [5];
  logic        answer_valid [5];
  logic [63:0] answer_data [5];

  assign answer_valid[0] = 1'b0;
  assign answer_data[0] = 64'd0;

  brx_regs u_regs (
    .clk            (core_clk_mux),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .req            (req_core),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_write      (req_write),
    .ack            (ack_core),
    .ack_rdata      (ack_rdata),
    .ack_err        (ack_err),
    .gain           (gain),
    .delay          (delay_east),
    .set_we         (set_we),
    .set_addr       (set_addr),
    .set_data       (set_data),
    .status         (status),
    .tx_under_event (tx_under_east),
    .tx_over_event  (tx_over_east),
    .op_rd          (op_rd[4]),
    .op_wr          (op_wr[4]),
    .op_all         (op_all[4]),
    .op_chain       (op_chain[4]),
    .op_slice       (op_slice[4]),
    .op_addr        (op_addr[4]),
    .op_wdata       (op_wdata[4]),
    .answer_valid   (answer_valid[4]),
    .answer_data    (answer_data[4])
  );

  // chain ports
  logic [63:0]            txh_data [4];
  logic                   txh_valid [4];
  logic                   cfg_we [4];
  logic [3:0]             cfg_addr [4];
  logic [31:0]            cfg_wdata [4];
  logic [2:0]             chain_gain [4];
  logic                   sts_under [4];
  logic                   sts_over [4];
  logic                   sts_enabled [4];
  logic                   sts_drained [4];
  logic [31:0]            chain_res_data [4];
  logic                   chain_res_valid [4];
  logic [6*N_SLICE-1:0]   wrd_addr [4];
  logic [N_SLICE-1:0]     wrd_en [4];
  logic [64*N_SLICE-1:0]  wrd_data [4];
  logic [6*N_SLICE-1:0]   wwr_addr [4];
  logic [N_SLICE-1:0]     wwr_en [4];
  logic [64*N_SLICE-1:0]  wwr_data [4];

  // chain 0
  brx_link #(.STAGES(BUS_STAGES)) u_link0 (
    .clk             (core_clk_mux),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .hist_data       (hist_data[0]),
    .hist_valid      (hist_valid[0]),
    .txh_data        (txh_data[0]),
    .txh_valid       (txh_valid[0]),
    .set_we          (set_we[0]),
    .set_addr        (set_addr),
    .set_data        (set_data),
    .gain_in         (gain),
    .cfg_we          (cfg_we[0]),
    .cfg_addr        (cfg_addr[0]),
    .cfg_wdata       (cfg_wdata[0]),
    .gain            (chain_gain[0]),
    .sts_under       (sts_under[0]),
    .sts_over        (sts_over[0]),
    .sts_enabled     (sts_enabled[0]),
    .sts_drained     (sts_drained[0]),
    .status          (status[0]),
    .chain_res_data  (chain_res_data[0]),
    .chain_res_valid (chain_res_valid[0]),
    .res_data        (res_data0),
    .res_valid       (res_valid0)
  );

  brx_chain u_chain0 (
    .core_clk    (core_clk_mux),
    .rx_clk      (rx_clk_mux[0]),
    .core_rst_n  (core_rst_n),
    .rx_rst_n    (rx_rst_n0),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[KP*0 +: KP]),
    .scan_out    (scan_out[KP*0 +: KP]),
    .rx_data     (rx_data0),
    .rx_valid    (rx_valid0),
    .res_data    (chain_res_data[0]),
    .res_valid   (chain_res_valid[0]),
    .txh_data    (txh_data[0]),
    .txh_valid   (txh_valid[0]),
    .cfg_we      (cfg_we[0]),
    .cfg_addr    (cfg_addr[0]),
    .cfg_wdata   (cfg_wdata[0]),
    .gain        (chain_gain[0]),
    .sts_under   (sts_under[0]),
    .sts_over    (sts_over[0]),
    .sts_enabled (sts_enabled[0]),
    .sts_drained (sts_drained[0]),
    .wrd_addr    (wrd_addr[0]),
    .wrd_en      (wrd_en[0]),
    .wrd_data    (wrd_data[0]),
    .wwr_addr    (wwr_addr[0]),
    .wwr_en      (wwr_en[0]),
    .wwr_data    (wwr_data[0])
  );

  brx_wport #(.CHAIN(0)) u_wport0 (
    .clk             (core_clk_mux),
    .rst_n           (core_rst_sync_n),
    .wrd_addr        (wrd_addr[0]),
    .wrd_en          (wrd_en[0]),
    .wrd_data        (wrd_data[0]),
    .wwr_addr        (wwr_addr[0]),
    .wwr_en          (wwr_en[0]),
    .wwr_data        (wwr_data[0]),
    .op_rd_in        (op_rd[1]),
    .op_wr_in        (op_wr[1]),
    .op_all_in       (op_all[1]),
    .op_chain_in     (op_chain[1]),
    .op_slice_in     (op_slice[1]),
    .op_addr_in      (op_addr[1]),
    .op_wdata_in     (op_wdata[1]),
    .op_rd           (op_rd[0]),
    .op_wr           (op_wr[0]),
    .op_all          (op_all[0]),
    .op_chain        (op_chain[0]),
    .op_slice        (op_slice[0]),
    .op_addr         (op_addr[0]),
    .op_wdata        (op_wdata[0]),
    .answer_valid_in (answer_valid[0]),
    .answer_data_in  (answer_data[0]),
    .answer_valid    (answer_valid[1]),
    .answer_data     (answer_data[1])
  );

  // chain 1
  brx_link #(.STAGES(BUS_STAGES)) u_link1 (
    .clk             (core_clk_mux),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .hist_data       (hist_data[1]),
    .hist_valid      (hist_valid[1]),
    .txh_data        (txh_data[1]),
    .txh_valid       (txh_valid[1]),
    .set_we          (set_we[1]),
    .set_addr        (set_addr),
    .set_data        (set_data),
    .gain_in         (gain),
    .cfg_we          (cfg_we[1]),
    .cfg_addr        (cfg_addr[1]),
    .cfg_wdata       (cfg_wdata[1]),
    .gain            (chain_gain[1]),
    .sts_under       (sts_under[1]),
    .sts_over        (sts_over[1]),
    .sts_enabled     (sts_enabled[1]),
    .sts_drained     (sts_drained[1]),
    .status          (status[1]),
    .chain_res_data  (chain_res_data[1]),
    .chain_res_valid (chain_res_valid[1]),
    .res_data        (res_data1),
    .res_valid       (res_valid1)
  );

  brx_chain u_chain1 (
    .core_clk    (core_clk_mux),
    .rx_clk      (rx_clk_mux[1]),
    .core_rst_n  (core_rst_n),
    .rx_rst_n    (rx_rst_n1),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[KP*1 +: KP]),
    .scan_out    (scan_out[KP*1 +: KP]),
    .rx_data     (rx_data1),
    .rx_valid    (rx_valid1),
    .res_data    (chain_res_data[1]),
    .res_valid   (chain_res_valid[1]),
    .txh_data    (txh_data[1]),
    .txh_valid   (txh_valid[1]),
    .cfg_we      (cfg_we[1]),
    .cfg_addr    (cfg_addr[1]),
    .cfg_wdata   (cfg_wdata[1]),
    .gain        (chain_gain[1]),
    .sts_under   (sts_under[1]),
    .sts_over    (sts_over[1]),
    .sts_enabled (sts_enabled[1]),
    .sts_drained (sts_drained[1]),
    .wrd_addr    (wrd_addr[1]),
    .wrd_en      (wrd_en[1]),
    .wrd_data    (wrd_data[1]),
    .wwr_addr    (wwr_addr[1]),
    .wwr_en      (wwr_en[1]),
    .wwr_data    (wwr_data[1])
  );

  brx_wport #(.CHAIN(1)) u_wport1 (
    .clk             (core_clk_mux),
    .rst_n           (core_rst_sync_n),
    .wrd_addr        (wrd_addr[1]),
    .wrd_en          (wrd_en[1]),
    .wrd_data        (wrd_data[1]),
    .wwr_addr        (wwr_addr[1]),
    .wwr_en          (wwr_en[1]),
    .wwr_data        (wwr_data[1]),
    .op_rd_in        (op_rd[2]),
    .op_wr_in        (op_wr[2]),
    .op_all_in       (op_all[2]),
    .op_chain_in     (op_chain[2]),
    .op_slice_in     (op_slice[2]),
    .op_addr_in      (op_addr[2]),
    .op_wdata_in     (op_wdata[2]),
    .op_rd           (op_rd[1]),
    .op_wr           (op_wr[1]),
    .op_all          (op_all[1]),
    .op_chain        (op_chain[1]),
    .op_slice        (op_slice[1]),
    .op_addr         (op_addr[1]),
    .op_wdata        (op_wdata[1]),
    .answer_valid_in (answer_valid[1]),
    .answer_data_in  (answer_data[1]),
    .answer_valid    (answer_valid[2]),
    .answer_data     (answer_data[2])
  );

  // chain 2
  brx_link #(.STAGES(BUS_STAGES)) u_link2 (
    .clk             (core_clk_mux),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .hist_data       (hist_data[2]),
    .hist_valid      (hist_valid[2]),
    .txh_data        (txh_data[2]),
    .txh_valid       (txh_valid[2]),
    .set_we          (set_we[2]),
    .set_addr        (set_addr),
    .set_data        (set_data),
    .gain_in         (gain),
    .cfg_we          (cfg_we[2]),
    .cfg_addr        (cfg_addr[2]),
    .cfg_wdata       (cfg_wdata[2]),
    .gain            (chain_gain[2]),
    .sts_under       (sts_under[2]),
    .sts_over        (sts_over[2]),
    .sts_enabled     (sts_enabled[2]),
    .sts_drained     (sts_drained[2]),
    .status          (status[2]),
    .chain_res_data  (chain_res_data[2]),
    .chain_res_valid (chain_res_valid[2]),
    .res_data        (res_data2),
    .res_valid       (res_valid2)
  );

  brx_chain u_chain2 (
    .core_clk    (core_clk_mux),
    .rx_clk      (rx_clk_mux[2]),
    .core_rst_n  (core_rst_n),
    .rx_rst_n    (rx_rst_n2),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[KP*2 +: KP]),
    .scan_out    (scan_out[KP*2 +: KP]),
    .rx_data     (rx_data2),
    .rx_valid    (rx_valid2),
    .res_data    (chain_res_data[2]),
    .res_valid   (chain_res_valid[2]),
    .txh_data    (txh_data[2]),
    .txh_valid   (txh_valid[2]),
    .cfg_we      (cfg_we[2]),
    .cfg_addr    (cfg_addr[2]),
    .cfg_wdata   (cfg_wdata[2]),
    .gain        (chain_gain[2]),
    .sts_under   (sts_under[2]),
    .sts_over    (sts_over[2]),
    .sts_enabled (sts_enabled[2]),
    .sts_drained (sts_drained[2]),
    .wrd_addr    (wrd_addr[2]),
    .wrd_en      (wrd_en[2]),
    .wrd_data    (wrd_data[2]),
    .wwr_addr    (wwr_addr[2]),
    .wwr_en      (wwr_en[2]),
    .wwr_data    (wwr_data[2])
  );

  brx_wport #(.CHAIN(2)) u_wport2 (
    .clk             (core_clk_mux),
    .rst_n           (core_rst_sync_n),
    .wrd_addr        (wrd_addr[2]),
    .wrd_en          (wrd_en[2]),
    .wrd_data        (wrd_data[2]),
    .wwr_addr        (wwr_addr[2]),
    .wwr_en          (wwr_en[2]),
    .wwr_data        (wwr_data[2]),
    .op_rd_in        (op_rd[3]),
    .op_wr_in        (op_wr[3]),
    .op_all_in       (op_all[3]),
    .op_chain_in     (op_chain[3]),
    .op_slice_in     (op_slice[3]),
    .op_addr_in      (op_addr[3]),
    .op_wdata_in     (op_wdata[3]),
    .op_rd           (op_rd[2]),
    .op_wr           (op_wr[2]),
    .op_all          (op_all[2]),
    .op_chain        (op_chain[2]),
    .op_slice        (op_slice[2]),
    .op_addr         (op_addr[2]),
    .op_wdata        (op_wdata[2]),
    .answer_valid_in (answer_valid[2]),
    .answer_data_in  (answer_data[2]),
    .answer_valid    (answer_valid[3]),
    .answer_data     (answer_data[3])
  );

  // chain 3
  brx_link #(.STAGES(BUS_STAGES)) u_link3 (
    .clk             (core_clk_mux),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .hist_data       (hist_data[3]),
    .hist_valid      (hist_valid[3]),
    .txh_data        (txh_data[3]),
    .txh_valid       (txh_valid[3]),
    .set_we          (set_we[3]),
    .set_addr        (set_addr),
    .set_data        (set_data),
    .gain_in         (gain),
    .cfg_we          (cfg_we[3]),
    .cfg_addr        (cfg_addr[3]),
    .cfg_wdata       (cfg_wdata[3]),
    .gain            (chain_gain[3]),
    .sts_under       (sts_under[3]),
    .sts_over        (sts_over[3]),
    .sts_enabled     (sts_enabled[3]),
    .sts_drained     (sts_drained[3]),
    .status          (status[3]),
    .chain_res_data  (chain_res_data[3]),
    .chain_res_valid (chain_res_valid[3]),
    .res_data        (res_data3),
    .res_valid       (res_valid3)
  );

  brx_chain u_chain3 (
    .core_clk    (core_clk_mux),
    .rx_clk      (rx_clk_mux[3]),
    .core_rst_n  (core_rst_n),
    .rx_rst_n    (rx_rst_n3),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[KP*3 +: KP]),
    .scan_out    (scan_out[KP*3 +: KP]),
    .rx_data     (rx_data3),
    .rx_valid    (rx_valid3),
    .res_data    (chain_res_data[3]),
    .res_valid   (chain_res_valid[3]),
    .txh_data    (txh_data[3]),
    .txh_valid   (txh_valid[3]),
    .cfg_we      (cfg_we[3]),
    .cfg_addr    (cfg_addr[3]),
    .cfg_wdata   (cfg_wdata[3]),
    .gain        (chain_gain[3]),
    .sts_under   (sts_under[3]),
    .sts_over    (sts_over[3]),
    .sts_enabled (sts_enabled[3]),
    .sts_drained (sts_drained[3]),
    .wrd_addr    (wrd_addr[3]),
    .wrd_en      (wrd_en[3]),
    .wrd_data    (wrd_data[3]),
    .wwr_addr    (wwr_addr[3]),
    .wwr_en      (wwr_en[3]),
    .wwr_data    (wwr_data[3])
  );

  brx_wport #(.CHAIN(3)) u_wport3 (
    .clk             (core_clk_mux),
    .rst_n           (core_rst_sync_n),
    .wrd_addr        (wrd_addr[3]),
    .wrd_en          (wrd_en[3]),
    .wrd_data        (wrd_data[3]),
    .wwr_addr        (wwr_addr[3]),
    .wwr_en          (wwr_en[3]),
    .wwr_data        (wwr_data[3]),
    .op_rd_in        (op_rd[4]),
    .op_wr_in        (op_wr[4]),
    .op_all_in       (op_all[4]),
    .op_chain_in     (op_chain[4]),
    .op_slice_in     (op_slice[4]),
    .op_addr_in      (op_addr[4]),
    .op_wdata_in     (op_wdata[4]),
    .op_rd           (op_rd[3]),
    .op_wr           (op_wr[3]),
    .op_all          (op_all[3]),
    .op_chain        (op_chain[3]),
    .op_slice        (op_slice[3]),
    .op_addr         (op_addr[3]),
    .op_wdata        (op_wdata[3]),
    .answer_valid_in (answer_valid[3]),
    .answer_data_in  (answer_data[3]),
    .answer_valid    (answer_valid[4]),
    .answer_data     (answer_data[4])
  );

  // The top's own scan chains are stitched in the flow.
  assign scan_out[4*KP +: KT] = '0;

  wire unused_ok = &{1'b0, apb_pprot, scan_in[4*KP +: KT], op_rd[0], op_wr[0], op_all[0], op_chain[0], op_slice[0], op_addr[0], op_wdata[0]};

endmodule
