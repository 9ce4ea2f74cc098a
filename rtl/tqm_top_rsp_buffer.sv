// Lane response buffer
module tqm_top_rsp_buffer (
  input  logic        clk,
  input  logic        rst_n,

  // response link
  input  logic        rsp_valid,
  input  logic        rsp_kind,
  input  logic [6:0]  rsp_tag,
  input  logic [31:0] rsp_data,
  output logic        rsp_credit,

  // read data
  output logic        read_valid,
  output logic [31:0] read_data,

  // assembled record word
  output logic        word_request,
  output logic [2:0]  word_context,
  output logic [2:0]  word_index,
  output logic [63:0] word_data,
  input  logic        word_grant
);

  logic [3:0]       entry_kind;
  logic [3:0][6:0]  entry_tag;
  logic [3:0][31:0] entry_data;
  logic [1:0]       write_ptr;
  logic [1:0]       read_ptr;
  logic [2:0]       count;
  logic             head_valid;
  logic             head_kind;
  logic [6:0]       head_tag;
  logic [31:0]      head_data;
  logic             pop;
  logic [31:0]      low_half;

  assign head_valid = count != 3'd0;
  assign head_kind  = entry_kind[read_ptr];
  assign head_tag   = entry_tag[read_ptr];
  assign head_data  = entry_data[read_ptr];

  // A high half waits for the collector; read data and low halves leave at once.
  assign word_request = head_valid && !head_kind && head_tag[0];
  assign word_context = head_tag[6:4];
  assign word_index   = head_tag[3:1];
  assign word_data    = {head_data, low_half};

  assign pop = head_valid && (head_kind || !head_tag[0] || word_grant);

  // Store every word; the credits keep the four entries from overflowing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_kind <= '0;
      entry_tag  <= '0;
      entry_data <= '0;
      write_ptr  <= '0;
    end else if (rsp_valid) begin
      entry_kind[write_ptr] <= rsp_kind;
      entry_tag[write_ptr]  <= rsp_tag;
      entry_data[write_ptr] <= rsp_data;
      write_ptr             <= write_ptr + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      count    <= '0;
    end else begin
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + {2'd0, rsp_valid} - {2'd0, pop};
    end
  end

  // take the head out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_credit <= 1'b0;
      read_valid <= 1'b0;
      read_data  <= '0;
      low_half   <= '0;
    end else begin
      rsp_credit <= pop;
      read_valid <= pop && head_kind;
      if (pop && head_kind) begin
        read_data <= head_data;
      end
      if (pop && !head_kind && !head_tag[0]) begin
        low_half <= head_data;
      end
    end
  end

endmodule
