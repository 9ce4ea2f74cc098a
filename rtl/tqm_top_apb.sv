// APB slave, pclk side of the register crossing
module tqm_top_apb (
  input  logic        pclk,
  input  logic        rst_n,

  // APB3 pins
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // request to the core domain, held while req is high
  output logic        req,
  output logic        req_write,
  output logic [13:0] req_addr,
  output logic [31:0] req_wdata,

  // response from the core domain, held while ack is high
  input  logic        ack_async,
  input  logic        core_up_async,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_err
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] START = 2'd1;
  localparam logic [1:0] WAIT  = 2'd2;
  localparam logic [1:0] DONE  = 2'd3;

  logic [1:0] state;
  logic       sel_q;
  logic       enable_q;
  logic [1:0] prime;
  logic       primed;
  logic       ack;
  logic       core_up;
  logic       setup;
  logic       fresh;
  logic       missed;

  tqm_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (ack_async),
    .q     (ack)
  );

  tqm_sync u_up_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_up_async),
    .q     (core_up)
  );

  // register the bus at the pins
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      sel_q    <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      sel_q    <= apb_psel;
      enable_q <= apb_penable;
    end
  end

  // Load the transfer only in its setup phase and never while a request is
  // out, so the core domain always reads stable request data. Right after
  // reset the access phase may be the first phase seen, since the reset
  // synchronizer can hide the setup edge, so it loads then too.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      req_write <= 1'b0;
      req_addr  <= '0;
      req_wdata <= '0;
    end else if (apb_psel && (!apb_penable || fresh) && !req && state == IDLE) begin
      req_write <= apb_pwrite;
      req_addr  <= apb_paddr;
      req_wdata <= apb_pwdata;
    end
  end

  // mark the first transfer after reset, whose setup phase may be hidden
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else if (state != IDLE || !apb_psel) begin
      fresh <= 1'b0;
    end
  end

  assign missed = fresh && sel_q && enable_q;
  assign setup  = sel_q && !enable_q;

  // Wait two edges after reset before trusting the synchronizers, which
  // still show their reset value until then.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      prime <= 2'b00;
    end else begin
      prime <= {prime[0], 1'b1};
    end
  end

  assign primed = prime[1];

  // transfer sequence
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      req         <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready <= 1'b0;
      case (state)
        IDLE: begin
          if (setup || missed) begin
            state <= START;
          end
        end

        // start only once the previous handshake has returned to idle
        START: begin
          if (primed && !ack) begin
            if (core_up) begin
              req   <= 1'b1;
              state <= WAIT;
            end else begin
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata  <= '0;
              state       <= DONE;
            end
          end
        end

        // give up if the core domain goes into reset meanwhile
        WAIT: begin
          if (!core_up) begin
            req         <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
            state       <= DONE;
          end else if (ack) begin
            req         <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= rsp_err;
            apb_prdata  <= rsp_rdata;
            state       <= DONE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
