// L2 snoop and lock agent with two tag banks, a merge buffer and four core ports.
module sla #(
  parameter int MERGE_ENTRIES = 40
) (
  // CLOCKS AND RESETS
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  // BUS REQUEST
  input  logic bus_req_valid,
  output logic bus_req_ready,
  input  logic [63:0] bus_req_cmd,
  input  logic [255:0] bus_req_data,
  input  logic [31:0] bus_req_ecc,

  // SNOOP RESPONSE
  output logic bus_rsp_valid,
  output logic [7:0] bus_rsp_id,
  output logic [3:0] bus_rsp_status,
  output logic [2:0] bus_rsp_way,
  output logic [33:0] bus_rsp_victim,

  // CORE 0 UPDATE PORT
  output logic core0_upd_valid,
  input  logic core0_upd_ready,
  output logic [1:0] core0_upd_kind,
  output logic [33:0] core0_upd_addr,
  output logic [1:0] core0_upd_beat,
  output logic [63:0] core0_upd_data,
  output logic [7:0] core0_upd_mask,
  output logic [7:0] core0_upd_ecc,

  // CORE 0 LOCK PORT
  input  logic core0_lk_valid,
  output logic core0_lk_ready,
  input  logic core0_lk_unlock,
  input  logic [33:0] core0_lk_addr,
  output logic core0_lk_done,
  output logic [1:0] core0_lk_status,

  // CORE 1 UPDATE PORT
  output logic core1_upd_valid,
  input  logic core1_upd_ready,
  output logic [1:0] core1_upd_kind,
  output logic [33:0] core1_upd_addr,
  output logic [1:0] core1_upd_beat,
  output logic [63:0] core1_upd_data,
  output logic [7:0] core1_upd_mask,
  output logic [7:0] core1_upd_ecc,

  // CORE 1 LOCK PORT
  input  logic core1_lk_valid,
  output logic core1_lk_ready,
  input  logic core1_lk_unlock,
  input  logic [33:0] core1_lk_addr,
  output logic core1_lk_done,
  output logic [1:0] core1_lk_status,

  // CORE 2 UPDATE PORT
  output logic core2_upd_valid,
  input  logic core2_upd_ready,
  output logic [1:0] core2_upd_kind,
  output logic [33:0] core2_upd_addr,
  output logic [1:0] core2_upd_beat,
  output logic [63:0] core2_upd_data,
  output logic [7:0] core2_upd_mask,
  output logic [7:0] core2_upd_ecc,

  // CORE 2 LOCK PORT
  input  logic core2_lk_valid,
  output logic core2_lk_ready,
  input  logic core2_lk_unlock,
  input  logic [33:0] core2_lk_addr,
  output logic core2_lk_done,
  output logic [1:0] core2_lk_status,

  // CORE 3 UPDATE PORT
  output logic core3_upd_valid,
  input  logic core3_upd_ready,
  output logic [1:0] core3_upd_kind,
  output logic [33:0] core3_upd_addr,
  output logic [1:0] core3_upd_beat,
  output logic [63:0] core3_upd_data,
  output logic [7:0] core3_upd_mask,
  output logic [7:0] core3_upd_ecc,

  // CORE 3 LOCK PORT
  input  logic core3_lk_valid,
  output logic core3_lk_ready,
  input  logic core3_lk_unlock,
  input  logic [33:0] core3_lk_addr,
  output logic core3_lk_done,
  output logic [1:0] core3_lk_status,

  // REGISTER PORT
  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // SCAN
  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,         // read only after chain stitching
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  import sla_pkg::*;

  localparam int ME = MERGE_ENTRIES;

  // RESETS
  logic core_rst_n;                    // rst_n released on clk
  logic reg_side_rst_n;                // reg_rst_n released on reg_clk
  logic core_rst_reg_n;                // core reset seen on reg_clk
  logic reg_rst_core_n;                // register-port reset seen on clk

  sla_reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  sla_reset_sync u_reg_reset (
    .clk(reg_clk),
    .rst_in_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_out_n(reg_side_rst_n)
  );

  // Each domain takes the other's synchronized reset as a level through a two-flop synchronizer, so the
  // handshake flops see it only at their own clock edges and a register write is never cut inside a cycle.
  // The source is the other synchronizer, not the pin, because the reg_rst_n pin's budget on reg_clk
  // leaves no time for a crossing bound into clk.
  sla_sync u_core_reset_reg (
    .clk(reg_clk),
    .rst_n(reg_side_rst_n),
    .data_in(core_rst_n),
    .data_out(core_rst_reg_n)
  );

  sla_sync u_reg_reset_core (
    .clk(clk),
    .rst_n(core_rst_n),
    .data_in(reg_side_rst_n),
    .data_out(reg_rst_core_n)
  );

  // BANK PHASE
  // Bank 0 issues at edges after phase 0 and bank 1 after phase 1, so the banks never decide together.
  logic phase;
  logic [1:0] issue_slot;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign issue_slot = {phase, !phase};

  // ACCEPT ENABLE
  logic [1:0] clear_done;
  logic accept_enable;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accept_enable <= 1'b0;
    end else begin
      accept_enable <= clear_done == 2'b11;
    end
  end

  // PIN GROUPS OF THE CORES
  logic [3:0] lk_valid_pin;
  logic [3:0] lk_ready_pin;
  logic [3:0] lk_unlock_pin;
  logic [3:0][33:0] lk_addr_pin;
  logic [3:0] lk_done_pin;
  logic [3:0][1:0] lk_status_pin;

  assign lk_valid_pin = {core3_lk_valid, core2_lk_valid, core1_lk_valid, core0_lk_valid};
  assign lk_unlock_pin = {core3_lk_unlock, core2_lk_unlock, core1_lk_unlock, core0_lk_unlock};
  assign lk_addr_pin = {core3_lk_addr, core2_lk_addr, core1_lk_addr, core0_lk_addr};
  assign {core3_lk_ready, core2_lk_ready, core1_lk_ready, core0_lk_ready} = lk_ready_pin;
  assign {core3_lk_done, core2_lk_done, core1_lk_done, core0_lk_done} = lk_done_pin;
  assign {core3_lk_status, core2_lk_status, core1_lk_status, core0_lk_status} = lk_status_pin;

  // INGRESS
  logic [1:0] bus_valid;
  snoop_t [1:0] bus_op;
  logic [1:0] bus_pop;
  logic [1:0] dec_bus;
  logic [1:0] dec_slot_free;
  logic [1:0][255:0] stage_data;
  logic [1:0][31:0] stage_mask;
  logic [1:0][3:0] stage_poison;
  logic [2:0] line_ce_count;
  logic [2:0] line_ue_count;

  sla_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .accept_enable(accept_enable),
    .bus_req_valid(bus_req_valid),
    .bus_req_ready(bus_req_ready),
    .bus_req_cmd(bus_req_cmd),
    .bus_req_data(bus_req_data),
    .bus_req_ecc(bus_req_ecc),
    .bus_valid(bus_valid),
    .bus_op(bus_op),
    .bus_pop(bus_pop),
    .dec_bus(dec_bus),
    .dec_slot_free(dec_slot_free),
    .stage_data(stage_data),
    .stage_mask(stage_mask),
    .stage_poison(stage_poison),
    .line_ce_count(line_ce_count),
    .line_ue_count(line_ue_count)
  );

  // LOCK PORTS
  logic [3:0] lock_valid;
  logic [3:0] lock_unlock;
  logic [3:0][33:0] lock_line;
  logic [1:0][3:0] lock_pop;
  logic [1:0][3:0] lock_resp_valid;
  logic [1:0][1:0] lock_resp_status;
  logic [1:0][ME-1:0] lock_resp_wait;
  logic lock_resp_bank0;
  logic [ME-1:0] entry_release;

  // The banks answer on alternate clocks, so at most one lock result arrives per clock.
  assign lock_resp_bank0 = lock_resp_valid[0] != 4'd0;

  for (genvar core = 0; core < 4; core++) begin : g_lock
    sla_lock_port #(
      .MERGE_ENTRIES(ME)
    ) u_lock_port (
      .clk(clk),
      .rst_n(core_rst_n),
      .accept_enable(accept_enable),
      .lk_valid(lk_valid_pin[core]),
      .lk_ready(lk_ready_pin[core]),
      .lk_unlock(lk_unlock_pin[core]),
      .lk_addr(lk_addr_pin[core]),
      .lk_done(lk_done_pin[core]),
      .lk_status(lk_status_pin[core]),
      .req_valid(lock_valid[core]),
      .req_unlock(lock_unlock[core]),
      .req_line(lock_line[core]),
      .req_pop(lock_pop[0][core] || lock_pop[1][core]),
      .resp_valid(lock_resp_valid[0][core] || lock_resp_valid[1][core]),
      .resp_status(lock_resp_bank0 ? lock_resp_status[0] : lock_resp_status[1]),
      .resp_wait(lock_resp_bank0 ? lock_resp_wait[0] : lock_resp_wait[1]),
      .entry_release(entry_release)
    );
  end

  // TAG PIPELINES
  logic [1:0] query_valid;
  logic [1:0][33:0] query_line;
  logic [1:0][3:0] ans_targets;
  logic [1:0][ME-1:0] ans_match;
  logic free_one;
  logic free_two;
  logic [5:0] room_count;
  logic new_valid;
  logic [1:0] dec_valid;
  logic [1:0] dec_msg_valid;
  logic [1:0][1:0] dec_msg_kind;
  logic [1:0][3:0] dec_msg_targets;
  logic [1:0][33:0] dec_line;
  logic [1:0] dec_victim_valid;
  logic [1:0][3:0] dec_victim_targets;
  logic [1:0][33:0] dec_victim_line;
  logic [1:0] rsp_valid;
  logic [1:0][7:0] rsp_id;
  logic [1:0][3:0] rsp_status;
  logic [1:0][2:0] rsp_way;
  logic [1:0][33:0] rsp_victim;
  logic [1:0] tag_ce_event;
  logic [1:0] tag_ue_event;
  logic [1:0] retry_event;
  logic [1:0] retry_held;
  logic [1:0][1:0] bank_claims;
  logic [1:0] inject_taken;
  logic inject_arm;
  logic [5:0] inject_bit_a;
  logic [5:0] inject_bit_b;
  logic [2:0] inject_way;
  logic inject_double;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sla_tag_pipe #(
      .BANK(bank),
      .MERGE_ENTRIES(ME)
    ) u_tag_pipe (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_mode(test_mode),
      .issue_slot(issue_slot[bank]),
      .clear_done(clear_done[bank]),
      .bus_valid(bus_valid[bank]),
      .bus_op(bus_op[bank]),
      .bus_pop(bus_pop[bank]),
      .lk_valid(lock_valid),
      .lk_unlock(lock_unlock),
      .lk_line(lock_line),
      .lk_pop(lock_pop[bank]),
      .lk_resp_valid(lock_resp_valid[bank]),
      .lk_resp_status(lock_resp_status[bank]),
      .lk_resp_wait(lock_resp_wait[bank]),
      .query_valid(query_valid[bank]),
      .query_line(query_line[bank]),
      .ans_targets(ans_targets[bank]),
      .ans_match(ans_match[bank]),
      .free_one(free_one),
      .free_two(free_two),
      .room_count(room_count),
      .write_pending(new_valid),
      .other_claims(bank_claims[1 - bank]),
      .claims(bank_claims[bank]),
      .entry_release(entry_release),
      .dec_valid(dec_valid[bank]),
      .dec_bus(dec_bus[bank]),
      .dec_slot_free(dec_slot_free[bank]),
      .dec_msg_valid(dec_msg_valid[bank]),
      .dec_msg_kind(dec_msg_kind[bank]),
      .dec_msg_targets(dec_msg_targets[bank]),
      .dec_line(dec_line[bank]),
      .dec_victim_valid(dec_victim_valid[bank]),
      .dec_victim_targets(dec_victim_targets[bank]),
      .dec_victim_line(dec_victim_line[bank]),
      .rsp_valid(rsp_valid[bank]),
      .rsp_id(rsp_id[bank]),
      .rsp_status(rsp_status[bank]),
      .rsp_way(rsp_way[bank]),
      .rsp_victim(rsp_victim[bank]),
      .tag_ce_event(tag_ce_event[bank]),
      .tag_ue_event(tag_ue_event[bank]),
      .retry_event(retry_event[bank]),
      .fence_held(retry_held[bank]),
      .inject_arm(inject_arm),
      .inject_bit_a(inject_bit_a),
      .inject_bit_b(inject_bit_b),
      .inject_way(inject_way),
      .inject_double(inject_double),
      .inject_taken(inject_taken[bank])
    );
  end

  // SNOOP RESPONSE
  // The banks decide on alternate clocks, so at most one of them answers in a clock.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bus_rsp_valid <= 1'b0;
      bus_rsp_id <= '0;
      bus_rsp_status <= '0;
      bus_rsp_way <= '0;
      bus_rsp_victim <= '0;
    end else begin
      bus_rsp_valid <= rsp_valid != 2'b00;
      bus_rsp_id <= rsp_valid[0] ? rsp_id[0] : rsp_id[1];
      bus_rsp_status <= rsp_valid[0] ? rsp_status[0] : rsp_status[1];
      bus_rsp_way <= rsp_valid[0] ? rsp_way[0] : rsp_way[1];
      bus_rsp_victim <= rsp_valid[0] ? rsp_victim[0] : rsp_victim[1];
    end
  end

  // MERGE BUFFER, SCHEDULER AND CORE PORTS
  localparam int IB = $clog2(ME);

  logic [7:0] slot_length;
  logic [3:0] last_slot;
  logic [15:0][15:0] slot_budget;

  logic new_alloc;
  logic [IB-1:0] new_index;
  logic [3:0] new_targets;
  logic [1:0] new_kind;
  logic [33:0] new_line;
  logic [255:0] new_data;
  logic [31:0] new_mask;
  logic [3:0] new_poison;
  logic [3:0] direct;
  logic [3:0][IB-1:0] queue_last;
  logic [ME-1:0] read_select;
  logic [IB-1:0] read_index;
  logic [3:0] read_load;
  logic read_taken;
  logic [1:0] read_kind;
  logic [33:0] read_line;
  logic [255:0] read_data;
  logic [31:0] read_mask;
  logic [3:0] read_poison;
  logic [3:0] port_allowed;
  logic [3:0] port_accept;
  logic [3:0] port_start;
  logic [3:0] port_free_soon;
  logic [3:0] port_unstarted;
  logic [3:0] port_empty;
  logic [3:0] port_done;
  logic [3:0][IB-1:0] port_done_index;
  logic [3:0] port_finishing;
  logic [3:0][IB-1:0] port_finishing_index;

  sla_merge_buf #(
    .MERGE_ENTRIES(ME)
  ) u_merge_buf (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .query_valid(query_valid),
    .query_line(query_line),
    .ans_targets(ans_targets),
    .ans_match(ans_match),
    .free_one(free_one),
    .free_two(free_two),
    .room_count(room_count),
    .entry_release(entry_release),
    .dec_valid(dec_valid),
    .dec_msg_valid(dec_msg_valid),
    .dec_msg_kind(dec_msg_kind),
    .dec_msg_targets(dec_msg_targets),
    .dec_line(dec_line),
    .dec_victim_valid(dec_victim_valid),
    .dec_victim_targets(dec_victim_targets),
    .dec_victim_line(dec_victim_line),
    .stage_data(stage_data),
    .stage_mask(stage_mask),
    .stage_poison(stage_poison),
    .new_valid(new_valid),
    .new_alloc(new_alloc),
    .new_index(new_index),
    .new_targets(new_targets),
    .new_kind(new_kind),
    .new_line(new_line),
    .new_data(new_data),
    .new_mask(new_mask),
    .new_poison(new_poison),
    .direct(direct),
    .queue_last(queue_last),
    .read_select(read_select),
    .read_taken(read_taken),
    .read_kind(read_kind),
    .read_line(read_line),
    .read_data(read_data),
    .read_mask(read_mask),
    .read_poison(read_poison),
    .done(port_done),
    .done_index(port_done_index),
    .finishing(port_finishing),
    .finishing_index(port_finishing_index)
  );

  sla_sched #(
    .MERGE_ENTRIES(ME)
  ) u_sched (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slot_length(slot_length),
    .last_slot(last_slot),
    .slot_budget(slot_budget),
    .new_valid(new_valid),
    .new_alloc(new_alloc),
    .new_index(new_index),
    .new_targets(new_targets),
    .direct(direct),
    .queue_last(queue_last),
    .read_select(read_select),
    .read_index(read_index),
    .read_load(read_load),
    .read_taken(read_taken),
    .port_allowed(port_allowed),
    .port_accept(port_accept),
    .port_start(port_start),
    .port_free_soon(port_free_soon),
    .port_unstarted(port_unstarted),
    .port_empty(port_empty)
  );

  logic [3:0] upd_valid_pin;
  logic [3:0] upd_ready_pin;
  logic [3:0][1:0] upd_kind_pin;
  logic [3:0][33:0] upd_addr_pin;
  logic [3:0][1:0] upd_beat_pin;
  logic [3:0][63:0] upd_data_pin;
  logic [3:0][7:0] upd_mask_pin;
  logic [3:0][7:0] upd_ecc_pin;

  assign upd_ready_pin = {core3_upd_ready, core2_upd_ready, core1_upd_ready, core0_upd_ready};
  assign {core3_upd_valid, core2_upd_valid, core1_upd_valid, core0_upd_valid} = upd_valid_pin;
  assign {core3_upd_kind, core2_upd_kind, core1_upd_kind, core0_upd_kind} = upd_kind_pin;
  assign {core3_upd_addr, core2_upd_addr, core1_upd_addr, core0_upd_addr} = upd_addr_pin;
  assign {core3_upd_beat, core2_upd_beat, core1_upd_beat, core0_upd_beat} = upd_beat_pin;
  assign {core3_upd_data, core2_upd_data, core1_upd_data, core0_upd_data} = upd_data_pin;
  assign {core3_upd_mask, core2_upd_mask, core1_upd_mask, core0_upd_mask} = upd_mask_pin;
  assign {core3_upd_ecc, core2_upd_ecc, core1_upd_ecc, core0_upd_ecc} = upd_ecc_pin;

  for (genvar core = 0; core < 4; core++) begin : g_core
    sla_core_port #(
      .MERGE_ENTRIES(ME)
    ) u_core_port (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .load_read(read_load[core]),
      .load_direct(direct[core]),
      .allowed(port_allowed[core]),
      .read_index(read_index),
      .read_kind(read_kind),
      .read_line(read_line),
      .read_data(read_data),
      .read_mask(read_mask),
      .read_poison(read_poison),
      .new_index(new_index),
      .new_kind(new_kind),
      .new_line(new_line),
      .new_data(new_data),
      .new_mask(new_mask),
      .new_poison(new_poison),
      .accept(port_accept[core]),
      .start(port_start[core]),
      .free_soon(port_free_soon[core]),
      .unstarted(port_unstarted[core]),
      .empty(port_empty[core]),
      .done(port_done[core]),
      .done_index(port_done_index[core]),
      .finishing(port_finishing[core]),
      .finishing_index(port_finishing_index[core]),
      .upd_valid(upd_valid_pin[core]),
      .upd_ready(upd_ready_pin[core]),
      .upd_kind(upd_kind_pin[core]),
      .upd_addr(upd_addr_pin[core]),
      .upd_beat(upd_beat_pin[core]),
      .upd_data(upd_data_pin[core]),
      .upd_mask(upd_mask_pin[core]),
      .upd_ecc(upd_ecc_pin[core])
    );
  end

  // REGISTERS
  logic req_level;
  logic access_we;
  logic [7:0] access_addr;
  logic [31:0] access_wdata;
  logic ack_level;
  logic [31:0] access_rdata;

  sla_reg_if u_reg_if (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_side_rst_n),
    .core_rst_n(core_rst_reg_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .req_level(req_level),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .ack_level(ack_level),
    .access_rdata(access_rdata)
  );

  sla_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .peer_rst_n(reg_rst_core_n),
    .req_level(req_level),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .ack_level(ack_level),
    .access_rdata(access_rdata),
    .accept_enable(accept_enable),
    .retry_held(retry_held),
    .tag_ce_event(tag_ce_event),
    .tag_ue_event(tag_ue_event),
    .retry_event(retry_event),
    .line_ce_count(line_ce_count),
    .line_ue_count(line_ue_count),
    .slot_length(slot_length),
    .last_slot(last_slot),
    .slot_budget(slot_budget),
    .inject_arm(inject_arm),
    .inject_bit_a(inject_bit_a),
    .inject_bit_b(inject_bit_b),
    .inject_way(inject_way),
    .inject_double(inject_double),
    .inject_taken(inject_taken)
  );

  // CHECKS
  assert property (@(posedge clk) disable iff (!core_rst_n) rsp_valid != 2'b11);
  assert property (@(posedge clk) disable iff (!core_rst_n) lock_resp_valid[0] == 4'd0 || lock_resp_valid[1] == 4'd0);

  // SCAN
  // The chains are stitched after placement, which rewires scan_out.
  assign scan_out = '0;

endmodule
