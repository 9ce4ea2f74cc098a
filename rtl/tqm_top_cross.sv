// Register crossing, core side
module tqm_top_cross (
  input  logic        clk,
  input  logic        rst_n,

  // request from the APB domain
  input  logic        req_async,
  input  logic        req_write,
  input  logic [13:0] req_addr,
  input  logic [31:0] req_wdata,

  // response to the APB domain
  output logic        ack,
  output logic        core_up,
  output logic [31:0] rsp_rdata,
  output logic        rsp_err,

  // command to the register file
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [13:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        cmd_done,
  input  logic [31:0] cmd_rdata,
  input  logic        cmd_err
);

  localparam logic [2:0] WAIT_LOW = 3'd0;
  localparam logic [2:0] IDLE     = 3'd1;
  localparam logic [2:0] CHECK    = 3'd2;
  localparam logic [2:0] BUSY     = 3'd3;
  localparam logic [2:0] DONE     = 3'd4;

  logic [2:0] state;
  logic [1:0] check_count;
  logic [1:0] prime;
  logic       req_sync;

  tqm_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_async),
    .q     (req_sync)
  );

  // Wait two edges after reset before trusting the synchronizer, which
  // still shows its reset value until then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prime <= 2'b00;
    end else begin
      prime <= {prime[0], 1'b1};
    end
  end

  // request sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= WAIT_LOW;
      check_count <= '0;
      ack         <= 1'b0;
      core_up     <= 1'b0;
      cmd_valid   <= 1'b0;
      cmd_write   <= 1'b0;
      cmd_addr    <= '0;
      cmd_wdata   <= '0;
      rsp_rdata   <= '0;
      rsp_err     <= 1'b0;
    end else begin
      cmd_valid <= 1'b0;
      case (state)
        // A request still high after a core reset was raised before it, so
        // it is never performed.
        WAIT_LOW: begin
          if (prime[1] && !req_sync) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          core_up <= 1'b1;
          if (req_sync) begin
            cmd_write   <= req_write;
            cmd_addr    <= req_addr;
            cmd_wdata   <= req_wdata;
            check_count <= '0;
            state       <= CHECK;
          end
        end

        // Take the request only if it is still high two edges after the
        // data were captured; an APB reset in between cuts it.
        CHECK: begin
          if (!req_sync) begin
            state <= IDLE;
          end else if (check_count == 2'd2) begin
            cmd_valid <= 1'b1;
            state     <= BUSY;
          end else begin
            check_count <= check_count + 2'd1;
          end
        end

        // Raise ack early for a request cut while busy, so a freshly reset
        // APB side waits for it to finish.
        BUSY: begin
          if (cmd_done) begin
            rsp_rdata <= cmd_rdata;
            rsp_err   <= cmd_err;
            ack       <= 1'b1;
            state     <= DONE;
          end else begin
            ack <= !req_sync;
          end
        end

        DONE: begin
          if (!req_sync) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= WAIT_LOW;
        end
      endcase
    end
  end

endmodule
