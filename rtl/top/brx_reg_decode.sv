// Register address decode, shared by the APB side and the core side

module brx_reg_decode (
  input  logic [11:0] addr,
  output logic        hit,
  output logic        is_id,
  output logic        is_gain,
  output logic        is_status,
  output logic        is_waddr,
  output logic        is_wdata0,
  output logic        is_wdata1,
  output logic        is_ctrl,
  output logic        is_delay,
  output logic        is_fcw,
  output logic [1:0]  chain,
  output logic [2:0]  tone
);

  logic       global_page;
  logic       chain_page;
  logic [3:0] word;

  // 0x000-0x03F global, 0x100-0x1FF one 0x40 block per chain
  assign global_page = addr[11:6] == 6'd0 && addr[1:0] == 2'd0;
  assign chain_page = addr[11:8] == 4'd1 && addr[1:0] == 2'd0;
  assign word = addr[5:2];
  assign chain = addr[7:6];
  assign tone = 3'(word - 4'd2);

  assign is_id = global_page && word == 4'd0;
  assign is_gain = global_page && word == 4'd1;
  assign is_status = global_page && word == 4'd2;
  assign is_waddr = global_page && word == 4'd4;
  assign is_wdata0 = global_page && word == 4'd5;
  assign is_wdata1 = global_page && word == 4'd6;
  assign is_ctrl = chain_page && word == 4'd0;
  assign is_delay = chain_page && word == 4'd1;
  assign is_fcw = chain_page && word >= 4'd2 && word <= 4'd9;

  assign hit = is_id || is_gain || is_status || is_waddr || is_wdata0 || is_wdata1 || is_ctrl || is_delay || is_fcw;

endmodule
