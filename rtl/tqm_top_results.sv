// Results collector
module tqm_top_results (
  input  logic             clk,
  input  logic             rst_n,

  // response links
  input  logic [3:0]       rsp_valid,
  input  logic [3:0]       rsp_kind,
  input  logic [3:0][6:0]  rsp_tag,
  input  logic [3:0][31:0] rsp_data,
  output logic [3:0]       rsp_credit,

  // lane read data
  output logic [3:0]       read_valid,
  output logic [3:0][31:0] read_data,

  // results SRAM read, address held until done
  input  logic             sram_read,
  input  logic [7:0]       sram_read_addr,
  output logic             sram_read_done,
  output logic [63:0]      sram_read_data,

  // results stream
  output logic             res_valid,
  output logic [4:0]       res_beam,
  output logic [2:0]       res_word,
  output logic [63:0]      res_data
);

  logic [3:0]       request;
  logic [3:0][2:0]  lane_context;
  logic [3:0][2:0]  word;
  logic [3:0][63:0] data;
  logic [3:0]       grant;
  logic [1:0]       grant_lane;
  logic [1:0]       last_lane;
  logic             read_pending;
  logic             read_stage;
  logic             sram_en;
  logic             sram_we;
  logic [7:0]       sram_addr;

  // per-lane buffers
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    tqm_top_rsp_buffer u_buffer (
      .clk          (clk),
      .rst_n        (rst_n),
      .rsp_valid    (rsp_valid[lane]),
      .rsp_kind     (rsp_kind[lane]),
      .rsp_tag      (rsp_tag[lane]),
      .rsp_data     (rsp_data[lane]),
      .rsp_credit   (rsp_credit[lane]),
      .read_valid   (read_valid[lane]),
      .read_data    (read_data[lane]),
      .word_request (request[lane]),
      .word_context (lane_context[lane]),
      .word_index   (word[lane]),
      .word_data    (data[lane]),
      .word_grant   (grant[lane])
    );
  end

  // round robin, starting after the lane served last
  always_comb begin
    logic [1:0] candidate;
    grant      = '0;
    grant_lane = last_lane;
    for (int step = 4; step >= 1; step--) begin
      candidate = last_lane + step[1:0];
      if (request[candidate]) begin
        grant      = 4'd1 << candidate;
        grant_lane = candidate;
      end
    end
  end

  // SRAM port: a record word is written first, a read takes a free cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_en      <= 1'b0;
      sram_we      <= 1'b0;
      sram_addr    <= '0;
      res_valid    <= 1'b0;
      res_beam     <= '0;
      res_word     <= '0;
      res_data     <= '0;
      last_lane    <= '0;
      read_pending <= 1'b0;
    end else begin
      res_valid <= 1'b0;
      sram_en   <= 1'b0;
      if (|request) begin
        sram_en   <= 1'b1;
        sram_we   <= 1'b1;
        sram_addr <= {grant_lane, lane_context[grant_lane], word[grant_lane]};
        res_valid <= 1'b1;
        res_beam  <= {grant_lane, lane_context[grant_lane]};
        res_word  <= word[grant_lane];
        res_data  <= data[grant_lane];
        last_lane <= grant_lane;
        if (sram_read) begin
          read_pending <= 1'b1;
        end
      end else if (sram_read || read_pending) begin
        sram_en      <= 1'b1;
        sram_we      <= 1'b0;
        sram_addr    <= sram_read_addr;
        read_pending <= 1'b0;
      end
    end
  end

  // the wrapper's read data are valid two edges after the access is issued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage     <= 1'b0;
      sram_read_done <= 1'b0;
    end else begin
      read_stage     <= sram_en && !sram_we;
      sram_read_done <= read_stage;
    end
  end

  tqm_sp_sram_256x64 u_sram (
    .clk   (clk),
    .rst_n (rst_n),
    .en    (sram_en),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (res_data),
    .rdata (sram_read_data)
  );

endmodule
