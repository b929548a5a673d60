// Register write whose strobe the register-port reset clears inside a core clock cycle.
module reset_crossing_write (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic test_mode,
  input  logic reg_req,
  input  logic [15:0] reg_wdata,
  output logic [15:0] budget
);

  // REGISTER SIDE
  logic req_level;
  logic [15:0] held_data;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_level <= 1'b0;
    end else begin
      req_level <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_req && !req_level) begin
      held_data <= reg_wdata;
    end
  end

  // PEER RESET, ASSERTED ASYNCHRONOUSLY
  logic peer_stage1;
  logic peer_rst_n;

  always_ff @(posedge clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      peer_stage1 <= 1'b0;
      peer_rst_n <= 1'b0;
    end else begin
      peer_stage1 <= 1'b1;
      peer_rst_n <= peer_stage1;
    end
  end

  // CORE SIDE
  logic handshake_rst_n;
  logic req_stage1;
  logic req_seen;
  logic captured;

  assign handshake_rst_n = test_mode ? rst_n : rst_n & peer_rst_n;

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      req_stage1 <= 1'b0;
      req_seen <= 1'b0;
      captured <= 1'b0;
    end else begin
      req_stage1 <= req_level;
      req_seen <= req_stage1;
      captured <= req_seen && !captured;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      budget <= 16'hFFFF;
    end else if (captured) begin
      budget <= held_data;
    end
  end

endmodule
