// Bus snoop ingress with line error correction, bank queues and write-line staging.
module sla_ingress (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic accept_enable,

  // BUS REQUEST PINS
  input  logic bus_req_valid,
  output logic bus_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] bus_req_cmd,     // bits 63:57 reserved
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0] bus_req_data,
  input  logic [31:0] bus_req_ecc,

  // BANK QUEUE HEADS
  output logic [1:0] bus_valid,
  output sla_pkg::snoop_t [1:0] bus_op,
  input  logic [1:0] bus_pop,

  // STAGING OF ISSUED SNOOPS
  input  logic [1:0] dec_bus,
  input  logic [1:0] dec_slot_free,    // decision of this clock passed its snoop while no name was listed
  output logic [1:0][255:0] stage_data,
  output logic [1:0][31:0] stage_mask,
  output logic [1:0][3:0] stage_poison,

  // LINE ERROR COUNTS
  output logic [2:0] line_ce_count,
  output logic [2:0] line_ue_count
);

  import sla_pkg::*;

  localparam int SLOTS = 4;            // waiting and issued snoops of one bank together

  // BYTES CARRIED BY A WRITE
  function automatic logic [31:0] write_mask(input logic [3:0] opcode, input logic [2:0] size, input logic [4:0] offset);
    logic [4:0] block;
    block = 5'h1F << size;
    for (int index = 0; index < 32; index++) begin
      write_mask[index] = opcode == OP_WRITE && size <= 3'd5 && ((5'(index) ^ offset) & block) == 5'd0;
    end
  endfunction

  // INGRESS REGISTER
  logic accepted_valid;
  snoop_t accepted_op;
  logic [4:0] accepted_offset;
  logic [255:0] accepted_data;
  logic [31:0] accepted_ecc;
  logic accepted_bank;
  logic accept;

  assign accept = bus_req_valid && bus_req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_valid <= 1'b0;
    end else begin
      accepted_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      accepted_op.opcode <= bus_req_cmd[3:0];
      accepted_op.source <= bus_req_cmd[6:4];
      accepted_op.id <= bus_req_cmd[14:7];
      accepted_op.size <= bus_req_cmd[17:15];
      accepted_op.line <= bus_req_cmd[56:23];
      accepted_offset <= bus_req_cmd[22:18];
      accepted_data <= bus_req_data;
      accepted_ecc <= bus_req_ecc;
    end
  end

  assign accepted_bank = accepted_op.line[0];

  // LINE ERROR CORRECTION
  logic [255:0] accepted_corrected;
  logic [3:0] word_single;
  logic [3:0] word_double;
  logic [31:0] accepted_mask;
  logic [3:0] word_carried;
  logic [3:0] accepted_poison;
  logic [3:0] word_corrected;

  for (genvar word = 0; word < 4; word++) begin : g_word
    sla_secded_dec64 u_decode (
      .data(accepted_data[64*word+:64]),
      .check(accepted_ecc[8*word+:8]),
      .corrected(accepted_corrected[64*word+:64]),
      .single_error(word_single[word]),
      .double_error(word_double[word])
    );

    assign word_carried[word] = |accepted_mask[8*word+:8];
  end

  // Only the words that a write carries are poisoned or counted.
  assign accepted_mask = write_mask(accepted_op.opcode, accepted_op.size, accepted_offset);
  assign accepted_poison = word_double & word_carried;
  assign word_corrected = word_single & word_carried;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_ce_count <= '0;
      line_ue_count <= '0;
    end else if (accepted_valid) begin
      line_ce_count <= 3'(word_corrected[0]) + 3'(word_corrected[1]) + 3'(word_corrected[2]) + 3'(word_corrected[3]);
      line_ue_count <= 3'(accepted_poison[0]) + 3'(accepted_poison[1]) + 3'(accepted_poison[2]) + 3'(accepted_poison[3]);
    end else begin
      line_ce_count <= '0;
      line_ue_count <= '0;
    end
  end

  // SLOT CONTENTS
  localparam int SLOT_BITS = 4 + 256 + 5 + $bits(snoop_t);
  localparam int SLOT_LANES = (SLOT_BITS + 7) / 8;
  logic [SLOT_BITS-1:0] slot_new;

  assign slot_new = {accepted_poison, accepted_corrected, accepted_offset, accepted_op};

  // BANK QUEUES
  // Each bank keeps its snoops in four slots in arrival order. Slots between issue_pointer and
  // write_pointer wait to issue, slots between decide_pointer and issue_pointer wait for their
  // decision, and the data never moves once written.
  logic [1:0] bank_space;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [2:0] write_pointer;
    logic [2:0] issue_pointer;
    logic [2:0] decide_pointer;
    logic [2:0] occupied;
    logic waiting;
    logic load;
    snoop_t [SLOTS-1:0] slot_op;
    logic [SLOTS-1:0][4:0] slot_offset;
    logic [SLOTS-1:0][255:0] slot_data;
    logic [SLOTS-1:0][3:0] slot_poison;
    wire [SLOTS-1:0][SLOT_BITS-1:0] slot_bits;

    assign load = accepted_valid && accepted_bank == bank;
    assign waiting = write_pointer != issue_pointer;
    assign occupied = write_pointer - decide_pointer;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        issue_pointer <= '0;
        decide_pointer <= '0;
      end else begin
        if (load) begin
          write_pointer <= write_pointer + 3'd1;
        end
        if (bus_pop[bank]) begin
          issue_pointer <= issue_pointer + 3'd1;
        end
        if (dec_bus[bank]) begin
          decide_pointer <= decide_pointer + 3'd1;
        end
      end
    end

    // SLOT REGISTERS
    // A slot loads only in the cycle that writes a snoop into it. Each eight of its bits take their clock
    // through a gate that opens in that cycle alone, so a slot that holds has no clock edge at its flops.
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic write;

      assign write = load && write_pointer[1:0] == 2'(slot);

      for (genvar lane = 0; lane < SLOT_LANES; lane++) begin : g_lane
        localparam int LOW = 8 * lane;
        localparam int WIDTH = SLOT_BITS - LOW < 8 ? SLOT_BITS - LOW : 8;
        logic lane_clk;
        logic [WIDTH-1:0] data;

        sla_clock_gate u_gate (
          .clk(clk),
          .enable(write),
          .test_enable(scan_en),
          .gated_clk(lane_clk)
        );

        always_ff @(posedge lane_clk) begin
          data <= slot_new[LOW +: WIDTH];
        end

        assign slot_bits[slot][LOW +: WIDTH] = data;
      end
    end

    always_comb begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        {slot_poison[slot], slot_data[slot], slot_offset[slot], slot_op[slot]} = slot_bits[slot];
      end
    end

    // An empty queue hands the ingress register to the bank, so a snoop can issue the clock after it is accepted.
    assign bus_valid[bank] = waiting || load;
    assign bus_op[bank] = waiting ? slot_op[issue_pointer[1:0]] : accepted_op;

    assign stage_data[bank] = slot_data[decide_pointer[1:0]];
    assign stage_mask[bank] = write_mask(slot_op[decide_pointer[1:0]].opcode, slot_op[decide_pointer[1:0]].size, slot_offset[decide_pointer[1:0]]);
    assign stage_poison[bank] = slot_poison[decide_pointer[1:0]];

    // Room for the snoop in the ingress register and one more. The slot of a decision of this clock that passes
    // its snoop while the bank lists no name is free for a snoop accepted at the clock's edge, which is written
    // into a slot one edge later. Around retries the slot is counted until the edge after its decision, so that the
    // retry list's bound and the order of its responses hold.
    assign bank_space[bank] = 3'(load) + occupied - 3'(dec_slot_free[bank]) <= 3'd3;
    assert property (@(posedge clk) disable iff (!rst_n) !dec_slot_free[bank] || dec_bus[bank]);

    // CHECKS
    assert property (@(posedge clk) disable iff (!rst_n) !bus_pop[bank] || bus_valid[bank]);
    assert property (@(posedge clk) disable iff (!rst_n) !dec_bus[bank] || issue_pointer != decide_pointer);
    assert property (@(posedge clk) disable iff (!rst_n) occupied <= 3'(SLOTS));
  end

  // READY
  assign bus_req_ready = accept_enable && bank_space == 2'b11;

endmodule
