// Register-port side of the four-phase handshake into the core domain.
module sla_reg_if (
  input  logic reg_clk,
  input  logic reg_rst_n,              // register-port reset, synchronized
  input  logic core_rst_n,             // core reset, synchronized to reg_clk as a level

  // REGISTER PORT PINS
  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // CROSSING TO THE CORE DOMAIN
  output logic req_level,
  output logic access_we,
  output logic [7:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic ack_level,
  input  logic [31:0] access_rdata
);

  // ACKNOWLEDGE LEVEL
  logic ack_seen;

  sla_sync u_ack_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .data_in(ack_level),
    .data_out(ack_seen)
  );

  // HANDSHAKE
  // Either reset clears the request level, so no access is invented or repeated after one side alone resets.
  // The core reset leaves reg_ack to fall with reg_req and keeps reg_rdata, because a master still holding reg_req
  // of an acknowledged access would otherwise start it again.
  logic start;
  logic finish;

  assign start = reg_req && !req_level && !reg_ack && !ack_seen && core_rst_n;
  assign finish = req_level && ack_seen;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (!core_rst_n) begin
      req_level <= 1'b0;
      reg_ack <= reg_ack && reg_req;
    end else begin
      if (start) begin
        req_level <= 1'b1;
      end else if (finish) begin
        req_level <= 1'b0;
      end
      if (finish) begin
        reg_ack <= 1'b1;
        reg_rdata <= access_rdata;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // ACCESS HOLD
  // Held from the rise of req_level until the core has answered, while the level crosses.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      access_we <= reg_we;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

endmodule
