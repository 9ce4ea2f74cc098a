// Lane configuration access
module tqm_top_cfg (
  input  logic        clk,
  input  logic        rst_n,

  // access from the register file, held until done
  input  logic        start,
  input  logic [1:0]  lane,
  input  logic        write,
  input  logic [6:0]  addr,
  input  logic [31:0] wdata,
  output logic        done,
  output logic [31:0] rdata,

  // configuration links
  output logic [3:0]  cfg_valid,
  output logic        cfg_write,
  output logic [6:0]  cfg_addr,
  output logic [31:0] cfg_wdata,

  // read responses taken out of the lane buffers
  input  logic [3:0]       read_valid,
  input  logic [3:0][31:0] read_data
);

  logic       pending;
  logic [1:0] pending_lane;

  // Issue one access; a read then waits for its lane's response, and no
  // other access starts meanwhile because the crossing holds one at a time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid    <= '0;
      cfg_write    <= 1'b0;
      cfg_addr     <= '0;
      cfg_wdata    <= '0;
      pending      <= 1'b0;
      pending_lane <= '0;
      done         <= 1'b0;
      rdata        <= '0;
    end else begin
      cfg_valid <= '0;
      done      <= 1'b0;
      if (start) begin
        cfg_valid[lane] <= 1'b1;
        cfg_write       <= write;
        cfg_addr        <= addr;
        cfg_wdata       <= wdata;
        pending         <= !write;
        pending_lane    <= lane;
        done            <= write;
        rdata           <= '0;
      end else if (pending && read_valid[pending_lane]) begin
        pending <= 1'b0;
        done    <= 1'b1;
        rdata   <= read_data[pending_lane];
      end
    end
  end

endmodule
