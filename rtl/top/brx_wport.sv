// Weight ports of one chain. Each slice has its bank with one register on
// every pin, placed next to the macro: read address and enable, read data,
// and write address, enable and data. The register inputs take the chain's
// ports unless an operation of the weight engine (APB access or bank clear)
// passes this chain on the engine bus. The engine bus runs west through the
// ports and the answer bus runs back east, one register stage per port.

module brx_wport
  import brx_pkg::*;
#(
  parameter int CHAIN = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // chain side
  input  logic [6*N_SLICE-1:0]    wrd_addr,
  input  logic [N_SLICE-1:0]      wrd_en,
  output logic [64*N_SLICE-1:0]   wrd_data,
  input  logic [6*N_SLICE-1:0]    wwr_addr,
  input  logic [N_SLICE-1:0]      wwr_en,
  input  logic [64*N_SLICE-1:0]   wwr_data,

  // engine bus from the east
  input  logic                    op_rd_in,
  input  logic                    op_wr_in,
  input  logic                    op_all_in,
  input  logic [1:0]              op_chain_in,
  input  logic [1:0]              op_slice_in,
  input  logic [5:0]              op_addr_in,
  input  logic [63:0]             op_wdata_in,

  // engine bus to the west
  output logic                    op_rd,
  output logic                    op_wr,
  output logic                    op_all,
  output logic [1:0]              op_chain,
  output logic [1:0]              op_slice,
  output logic [5:0]              op_addr,
  output logic [63:0]             op_wdata,

  // answer bus, west in and east out
  input  logic                    answer_valid_in,
  input  logic [63:0]             answer_data_in,
  output logic                    answer_valid,
  output logic [63:0]             answer_data
);

  // engine bus stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_rd <= 1'b0;
      op_wr <= 1'b0;
    end
    else begin
      op_rd <= op_rd_in;
      op_wr <= op_wr_in;
    end
  end

  always_ff @(posedge clk) begin
    op_all <= op_all_in;
    op_chain <= op_chain_in;
    op_slice <= op_slice_in;
    op_addr <= op_addr_in;
    op_wdata <= op_wdata_in;
  end

  // An answer comes back for every addressed operation, read data or not,
  // four edges after the operation passes this stage.
  logic       mine;
  logic [2:0] mine_delay;
  logic [1:0] slice_delay [3];

  assign mine = (op_rd || op_wr) && !op_all && op_chain == 2'(CHAIN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mine_delay <= 3'd0;
    end
    else begin
      mine_delay <= {mine_delay[1:0], mine};
    end
  end

  always_ff @(posedge clk) begin
    slice_delay[0] <= op_slice;
    slice_delay[1] <= slice_delay[0];
    slice_delay[2] <= slice_delay[1];
  end

  // banks
  logic [63:0] read_data [N_SLICE];

  for (genvar s = 0; s < N_SLICE; s++) begin : g_slice
    logic        engine_here;
    logic        ram_rd_en;
    logic [5:0]  ram_rd_addr;
    logic [63:0] ram_rd_data;
    logic        ram_wr_en;
    logic [5:0]  ram_wr_addr;
    logic [63:0] ram_wr_data;

    assign engine_here = (op_rd || op_wr) && (op_all || (op_chain == 2'(CHAIN) && op_slice == 2'(s)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ram_rd_en <= 1'b0;
        ram_wr_en <= 1'b0;
      end
      else if (engine_here) begin
        ram_rd_en <= op_rd;
        ram_wr_en <= op_wr;
      end
      else begin
        ram_rd_en <= wrd_en[s];
        ram_wr_en <= wwr_en[s];
      end
    end

    always_ff @(posedge clk) begin
      if (engine_here) begin
        ram_rd_addr <= op_addr;
        ram_wr_addr <= op_addr;
        ram_wr_data <= op_wdata;
      end
      else begin
        ram_rd_addr <= wrd_addr[6*s +: 6];
        ram_wr_addr <= wwr_addr[6*s +: 6];
        ram_wr_data <= wwr_data[64*s +: 64];
      end
    end

    brx_wbank_ram u_wbank (
      .clk     (clk),
      .rd_en   (ram_rd_en),
      .rd_addr (ram_rd_addr),
      .rd_data (ram_rd_data),
      .wr_en   (ram_wr_en),
      .wr_addr (ram_wr_addr),
      .wr_data (ram_wr_data)
    );

    always_ff @(posedge clk) begin
      read_data[s] <= ram_rd_data;
    end

    assign wrd_data[64*s +: 64] = read_data[s];

    // macro pins one register behind the chain
    // The engine's ownership is taken from its bus registers, since the
    // sampled past of a gate output differs between simulators.
    always_ff @(posedge clk) begin
      if (rst_n && $past(rst_n) && !(($past(op_rd) || $past(op_wr)) && ($past(op_all) || ($past(op_chain) == 2'(CHAIN) && $past(op_slice) == 2'(s))))) begin
        a_read_pins : assert ({ram_rd_en, ram_rd_addr} === $past({wrd_en[s], wrd_addr[6*s +: 6]})) else $error("%m: weight read pins differ from the chain ports one edge earlier");
        a_write_pins : assert ({ram_wr_en, ram_wr_addr, ram_wr_data} === $past({wwr_en[s], wwr_addr[6*s +: 6], wwr_data[64*s +: 64]})) else $error("%m: weight write pins differ from the chain ports one edge earlier");
      end
    end
  end

  // answer stage
  logic [63:0] answer_local;

  always_comb begin
    answer_local = read_data[0];
    for (int s = 1; s < N_SLICE; s++) begin
      if (slice_delay[2] == 2'(s)) begin
        answer_local = read_data[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end
    else begin
      answer_valid <= mine_delay[2] || answer_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    answer_data <= mine_delay[2] ? answer_local : answer_data_in;
  end

endmodule
