// APB4 slave on pclk. Accesses that fail on the address, the strobes or the
// core reset, and reads of ID, complete in the first access cycle. Every
// other access goes to the core side by a four-phase handshake. The held
// fields are loaded one cycle before the request rises, the request rises
// only while the acknowledge is seen low, and the access ends with an error
// if the core is seen in reset before the acknowledge arrives.

module brx_apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_up,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // handshake, req and the held fields to the core side
  output logic        req,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_write,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  localparam logic [31:0] ID_VALUE = 32'h4252_5831;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK_LOW,
    WAIT_ACK,
    DONE
  } state_t;

  state_t state;

  logic hit;
  logic is_id;
  logic is_gain;
  logic is_status;
  logic is_waddr;
  logic is_wdata0;
  logic is_wdata1;
  logic is_ctrl;
  logic is_delay;
  logic is_fcw;
  logic [1:0] chain;
  logic [2:0] tone;

  brx_reg_decode u_decode (
    .addr      (paddr),
    .hit       (hit),
    .is_id     (is_id),
    .is_gain   (is_gain),
    .is_status (is_status),
    .is_waddr  (is_waddr),
    .is_wdata0 (is_wdata0),
    .is_wdata1 (is_wdata1),
    .is_ctrl   (is_ctrl),
    .is_delay  (is_delay),
    .is_fcw    (is_fcw),
    .chain     (chain),
    .tone      (tone)
  );

  logic fail_now;
  logic id_read;

  assign fail_now = !core_up || !hit || (pwrite && (pstrb != 4'hF || is_id));
  assign id_read = is_id && !pwrite;

  // protocol engine
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= IDLE;
      req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end
    else begin
      case (state)
        // An access whose setup phase fell in the slave's reset is taken up
        // from its access phase, one wait state later, so that it cannot hang.
        IDLE: begin
          if (psel) begin
            if (fail_now || id_read) begin
              state <= DONE;
              pready <= 1'b1;
              pslverr <= fail_now;
              prdata <= fail_now ? 32'd0 : ID_VALUE;
            end
            else begin
              state <= WAIT_ACK_LOW;
            end
          end
        end

        WAIT_ACK_LOW: begin
          if (!core_up) begin
            state <= DONE;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end
          else if (!ack) begin
            state <= WAIT_ACK;
            req <= 1'b1;
          end
        end

        WAIT_ACK: begin
          if (!core_up) begin
            state <= DONE;
            req <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end
          else if (ack) begin
            state <= DONE;
            req <= 1'b0;
            pready <= 1'b1;
            pslverr <= ack_err;
            prdata <= req_write || ack_err ? 32'd0 : ack_rdata;
          end
        end

        DONE: begin
          state <= IDLE;
          pready <= 1'b0;
          pslverr <= 1'b0;
          prdata <= 32'd0;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // held fields, stable while req is high
  always_ff @(posedge pclk) begin
    if (state == IDLE && psel) begin
      req_addr <= paddr;
      req_wdata <= pwdata;
      req_write <= pwrite;
    end
  end

  wire unused_ok = &{1'b0, penable, is_gain, is_status, is_waddr, is_wdata0, is_wdata1, is_ctrl, is_delay, is_fcw, chain, tone};

endmodule
