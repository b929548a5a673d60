// Slot table, error injection and error counters with the core side of the register handshake.
module sla_regs (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_rst_n,             // register-port reset, synchronized to clk as a level

  // CROSSING FROM THE REGISTER PORT
  input  logic req_level,
  input  logic access_we,
  input  logic [7:0] access_addr,
  input  logic [31:0] access_wdata,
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
  // The register-port reset clears it only at a clk edge, so a write is applied whole or not at all.
  logic req_seen;
  logic access;
  logic write;

  sla_sync u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(req_level),
    .data_out(req_seen)
  );

  // The held request is first copied into local flops and decoded from there one clock later, so no
  // path runs from the register-side flops through the decode into the counters.
  logic captured;
  logic capture;
  logic local_we;
  logic [7:0] local_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] local_wdata;            // reserved fields of ERR_INJECT unused
  /* verilator lint_on UNUSEDSIGNAL */

  assign capture = req_seen && !ack_level && !captured && accept_enable && peer_rst_n;
  assign access = captured;
  assign write = access && local_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= 1'b0;
    end else begin
      captured <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      local_we <= access_we;
      local_addr <= access_addr;
      local_wdata <= access_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else if (!peer_rst_n) begin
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
    end else if (write && local_addr == REG_SLOT_CONFIG) begin
      slot_length <= local_wdata[7:0];
      last_slot <= local_wdata[11:8];
    end
  end

  // SLOT TABLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_budget <= {16{16'hFFFF}};
    end else if (write && local_addr[7:4] == REG_SLOT_BASE[7:4]) begin
      slot_budget[local_addr[3:0]] <= local_wdata[15:0];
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
    end else if (write && local_addr == REG_ERR_INJECT) begin
      inject_arm <= local_wdata[24];
      inject_bit_a <= local_wdata[5:0];
      inject_bit_b <= local_wdata[13:8];
      inject_way <= local_wdata[18:16];
      inject_double <= local_wdata[20];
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

  // Events and clears are registered before they are added, so the decode, the event sums and the
  // saturating adder sit in separate clocks. Counts lag their events by one clock.
  logic [COUNTERS-1:0][2:0] increment_held;
  logic [COUNTERS-1:0] clear_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment_held <= '0;
      clear_held <= '0;
    end else begin
      increment_held <= increment;
      clear_held <= clear;
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [16:0] sum;

    assign clear[index] = write && local_addr == REG_TAG_CE + 8'(index);
    assign sum = (clear_held[index] ? 17'd0 : {1'b0, counter[index]}) + 17'(increment_held[index]);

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
    case (local_addr)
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
        if (local_addr[7:4] == REG_SLOT_BASE[7:4]) begin
          read_value = {16'd0, slot_budget[local_addr[3:0]]};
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
