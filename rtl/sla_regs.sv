// Slot table, error injection and error counters with the core side of the register handshake.
module sla_regs (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_rst_n,             // register-port reset, synchronized to clk

  // CROSSING FROM THE REGISTER PORT
  input  logic req_level,
  input  logic access_we,
  input  logic [7:0] access_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] access_wdata,    // reserved fields of ERR_INJECT unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic ack_level,
  output logic [31:0] access_rdata,

  // STATUS AND EVENTS
  input  logic accept_enable,
  input  logic [1:0] retry_held,
  input  logic [1:0] tag_ce_event,
  input  logic [1:0] tag_ue_event,
  input  logic [1:0] retry_event,
  input  logic [2:0] line_ce_count,
  input  logic [2:0] line_ue_count,

  // SLOT TABLE
  output logic [7:0] slot_length,
  output logic [3:0] last_slot,
  output logic [15:0][15:0] slot_budget,

  // TAG ERROR INJECTION
  output logic inject_arm,
  output logic [5:0] inject_bit_a,
  output logic [5:0] inject_bit_b,
  output logic [2:0] inject_way,
  output logic inject_double,
  input  logic [1:0] inject_taken
);

  import sla_pkg::*;

  localparam int COUNTERS = 5;

  // HANDSHAKE
  // Either reset clears this side, so no access is invented or repeated after one side alone resets.
  logic handshake_rst_n;
  logic req_seen;
  logic access;
  logic write;

  assign handshake_rst_n = rst_n & peer_rst_n;

  sla_sync u_req_sync (
    .clk(clk),
    .rst_n(handshake_rst_n),
    .data_in(req_level),
    .data_out(req_seen)
  );

  assign access = req_seen && !ack_level && accept_enable;
  assign write = access && access_we;

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      ack_level <= 1'b0;
    end else if (access) begin
      ack_level <= 1'b1;
    end else if (!req_seen) begin
      ack_level <= 1'b0;
    end
  end

  // SLOT CONFIGURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_length <= 8'h0F;
      last_slot <= 4'h0;
    end else if (write && access_addr == REG_SLOT_CONFIG) begin
      slot_length <= access_wdata[7:0];
      last_slot <= access_wdata[11:8];
    end
  end

  // SLOT TABLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_budget <= {16{16'hFFFF}};
    end else if (write && access_addr[7:4] == REG_SLOT_BASE[7:4]) begin
      slot_budget[access_addr[3:0]] <= access_wdata[15:0];
    end
  end

  // ERROR INJECTION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_arm <= 1'b0;
      inject_bit_a <= '0;
      inject_bit_b <= '0;
      inject_way <= '0;
      inject_double <= 1'b0;
    end else if (write && access_addr == REG_ERR_INJECT) begin
      inject_arm <= access_wdata[24];
      inject_bit_a <= access_wdata[5:0];
      inject_bit_b <= access_wdata[13:8];
      inject_way <= access_wdata[18:16];
      inject_double <= access_wdata[20];
    end else if (inject_taken != 2'b00) begin
      inject_arm <= 1'b0;
    end
  end

  // ERROR AND RETRY COUNTERS
  // A write clears a counter and the same clock's events are still counted, so none are lost.
  logic [COUNTERS-1:0][15:0] counter;
  logic [COUNTERS-1:0][2:0] increment;
  logic [COUNTERS-1:0] clear;

  assign increment[0] = 3'(tag_ce_event[0]) + 3'(tag_ce_event[1]);
  assign increment[1] = 3'(tag_ue_event[0]) + 3'(tag_ue_event[1]);
  assign increment[2] = line_ce_count;
  assign increment[3] = line_ue_count;
  assign increment[4] = 3'(retry_event[0]) + 3'(retry_event[1]);

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [16:0] sum;

    assign clear[index] = write && access_addr == REG_TAG_CE + 8'(index);
    assign sum = (clear[index] ? 17'd0 : {1'b0, counter[index]}) + 17'(increment[index]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (sum[16]) begin
        counter[index] <= 16'hFFFF;
      end else begin
        counter[index] <= sum[15:0];
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_addr)
      REG_ID: read_value = ID_VALUE;
      REG_SLOT_CONFIG: read_value = {20'd0, last_slot, slot_length};
      REG_STATUS: read_value = {29'd0, retry_held, accept_enable};
      REG_ERR_INJECT: read_value = {7'd0, inject_arm, 3'd0, inject_double, 1'b0, inject_way, 2'd0, inject_bit_b, 2'd0, inject_bit_a};
      REG_TAG_CE: read_value = {16'd0, counter[0]};
      REG_TAG_UE: read_value = {16'd0, counter[1]};
      REG_LINE_CE: read_value = {16'd0, counter[2]};
      REG_LINE_UE: read_value = {16'd0, counter[3]};
      REG_RETRIES: read_value = {16'd0, counter[4]};
      default: begin
        if (access_addr[7:4] == REG_SLOT_BASE[7:4]) begin
          read_value = {16'd0, slot_budget[access_addr[3:0]]};
        end
      end
    endcase
  end

  // Held while ack_level is high, so the register side samples it stable.
  always_ff @(posedge clk) begin
    if (access) begin
      access_rdata <= read_value;
    end
  end

endmodule
