// Update merge buffer with line match, allocation, merging and one line read port.
module sla_merge_buf #(
  parameter int MERGE_ENTRIES = 32,
  parameter int INDEX_BITS = $clog2(MERGE_ENTRIES)
) (
  input  logic clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_n,                  // also disables the checks
  /* verilator lint_on SYNCASYNCNET */
  input  logic scan_en,

  // QUERY FROM THE TAG PIPELINES
  input  logic [1:0] query_valid,
  input  logic [1:0][33:0] query_line,
  output logic [1:0][3:0] ans_targets,
  output logic [1:0][MERGE_ENTRIES-1:0] ans_match,
  output logic free_one,                // at least one entry free at the start of the clock or released at its edge
  output logic free_two,                // at least two such entries
  output logic [5:0] room_count,
  output logic [MERGE_ENTRIES-1:0] entry_release,

  // DECISIONS AND STAGED LINES
  input  logic [1:0] dec_valid,
  input  logic [1:0] dec_msg_valid,
  input  logic [1:0][1:0] dec_msg_kind,
  input  logic [1:0][3:0] dec_msg_targets,
  input  logic [1:0][33:0] dec_line,
  input  logic [1:0] dec_victim_valid,
  input  logic [1:0][3:0] dec_victim_targets,
  input  logic [1:0][33:0] dec_victim_line,
  input  logic [1:0][255:0] stage_data,
  input  logic [1:0][31:0] stage_mask,
  input  logic [1:0][3:0] stage_poison,

  // NEW MESSAGE TO THE SCHEDULER AND CORE PORTS
  output logic new_valid,
  output logic new_alloc,
  output logic [INDEX_BITS-1:0] new_index,
  output logic [3:0] new_targets,
  output logic [1:0] new_kind,
  output logic [33:0] new_line,
  output logic [255:0] new_data,
  output logic [31:0] new_mask,
  output logic [3:0] new_poison,
  input  logic [3:0] direct,
  input  logic [3:0][INDEX_BITS-1:0] queue_last,

  // READ PORT
  input  logic [MERGE_ENTRIES-1:0] read_select,
  input  logic read_taken,             // a port took the line read in the last clock
  output logic [1:0] read_kind,
  output logic [33:0] read_line,
  output logic [255:0] read_data,
  output logic [31:0] read_mask,
  output logic [3:0] read_poison,

  // DELIVERED MESSAGES
  input  logic [3:0] done,
  input  logic [3:0][INDEX_BITS-1:0] done_index,
  input  logic [3:0] finishing,
  input  logic [3:0][INDEX_BITS-1:0] finishing_index
);

  import sla_pkg::*;

  localparam int ME = MERGE_ENTRIES;
  localparam int READ_BITS = 2 + 34 + 256 + 32 + 4;
  localparam int TREE_LEAVES = 2 ** INDEX_BITS;

  logic bank;
  logic message;
  logic victim;
  logic new_update;
  logic [3:0] new_full;
  logic [3:0] new_any;
  logic new_closed;
  logic [33:0] query;
  logic new_hit;
  logic merge_hit;
  logic [ME-1:0] free;
  logic [ME-1:0] first_free;
  logic [ME-1:0] alloc;
  logic [ME-1:0] merge;
  logic [ME-1:0] valid;
  logic [ME-1:0] query_hit;
  logic [ME-1:0] merge_ok;
  logic [ME-1:0][3:0] keep;
  logic [ME-1:0][3:0] done_entry;
  logic [ME-1:0][3:0] tail;
  logic [ME-1:0] match;
  logic [3:0] targets;
  logic [5:0] free_after;
  logic [ME-1:0][READ_BITS-1:0] read_word;
  logic [3:0] answer_targets;
  logic [ME-1:0] answer_match;

  // NEW MESSAGE
  // A decision carries a line message or a victim invalidation, never both, so one entry write serves it.
  assign bank = dec_valid[1];
  assign message = dec_msg_valid[bank];
  assign victim = dec_victim_valid[bank];
  assign new_valid = message || victim;
  assign new_kind = message ? dec_msg_kind[bank] : MSG_SNOOP_INVALIDATE;
  assign new_targets = message ? dec_msg_targets[bank] : dec_victim_targets[bank];
  assign new_line = message ? dec_line[bank] : dec_victim_line[bank];
  assign new_update = message && dec_msg_kind[bank] == MSG_UPDATE;
  assign new_data = stage_data[bank];
  assign new_mask = stage_mask[bank] & {32{new_update}};

  for (genvar word = 0; word < 4; word++) begin : g_word
    assign new_any[word] = |new_mask[8*word +: 8];
    assign new_full[word] = &new_mask[8*word +: 8];
  end

  assign new_poison = stage_poison[bank] & new_any;
  assign new_closed = |direct;

  // MERGE AND ALLOCATION
  assign merge = merge_ok & {ME{new_update}};
  assign merge_hit = |merge;
  assign free = ~valid;
  assign first_free = free & ~(free - 1'b1);
  assign new_alloc = new_valid && !merge_hit;
  assign alloc = first_free & {ME{new_alloc}};

  always_comb begin
    new_index = '0;
    for (int entry = 0; entry < ME; entry++) begin
      if (first_free[entry]) begin
        new_index = INDEX_BITS'(entry);
      end
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < ME; entry++) begin : g_entry
    for (genvar core = 0; core < 4; core++) begin : g_core
      assign done_entry[entry][core] = done[core] && done_index[core] == INDEX_BITS'(entry);
      assign tail[entry][core] = queue_last[core] == INDEX_BITS'(entry);
    end

    sla_merge_entry u_entry (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .alloc(alloc[entry]),
      .merge(merge[entry]),
      .new_kind(new_kind),
      .new_line(new_line),
      .new_targets(new_targets),
      .new_closed(new_closed),
      .new_data(new_data),
      .new_mask(new_mask),
      .new_poison(new_poison),
      .new_full(new_full),
      .read_select(read_select[entry]),
      .read_taken(read_taken),
      .done(done_entry[entry]),
      .tail(tail[entry]),
      .query_line(query),
      .valid(valid[entry]),
      .query_hit(query_hit[entry]),
      .merge_ok(merge_ok[entry]),
      .keep(keep[entry]),
      .read_kind(read_word[entry][326 +: 2]),
      .read_line(read_word[entry][292 +: 34]),
      .read_data(read_word[entry][36 +: 256]),
      .read_mask(read_word[entry][4 +: 32]),
      .read_poison(read_word[entry][0 +: 4])
    );
  end

  // ANSWER
  // One bank queries per clock, so a single answer register serves both banks.
  assign query = query_valid[1] ? query_line[1] : query_line[0];
  assign new_hit = new_valid && new_line == query;

  always_comb begin
    targets = new_hit ? new_targets : 4'b0;
    for (int entry = 0; entry < ME; entry++) begin
      match[entry] = query_hit[entry] && |keep[entry];
      if (query_hit[entry]) begin
        targets = targets | keep[entry];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_targets <= '0;
      answer_match <= '0;
    end else begin
      answer_targets <= targets;
      answer_match <= match | (alloc & {ME{new_hit}});
    end
  end

  assign ans_targets = {answer_targets, answer_targets};
  assign ans_match = {answer_match, answer_match};

  // FREE ENTRIES
  always_comb begin
    free_after = '0;
    for (int entry = 0; entry < ME; entry++) begin
      entry_release[entry] = valid[entry] && keep[entry] == 4'b0;
      free_after = free_after + 6'(!valid[entry] || entry_release[entry]);
    end
  end

  // ENTRIES FOR THE NEXT WRITE
  // An entry free at the start of the clock or released at its edge can take the entry write of the next clock. A
  // balanced tree finds whether there are one and two of them.
  logic [2*TREE_LEAVES-2:0] open_one;
  logic [2*TREE_LEAVES-2:0] open_two;

  for (genvar leaf = 0; leaf < TREE_LEAVES; leaf++) begin : g_open_leaf
    if (leaf < ME) begin : g_used
      assign open_one[TREE_LEAVES-1+leaf] = !valid[leaf] || entry_release[leaf];
    end else begin : g_empty
      assign open_one[TREE_LEAVES-1+leaf] = 1'b0;
    end
    assign open_two[TREE_LEAVES-1+leaf] = 1'b0;
  end

  for (genvar node = 0; node < TREE_LEAVES-1; node++) begin : g_open_node
    assign open_one[node] = open_one[2*node+1] || open_one[2*node+2];
    assign open_two[node] = open_two[2*node+1] || open_two[2*node+2] || (open_one[2*node+1] && open_one[2*node+2]);
  end

  assign free_one = open_one[0];
  assign free_two = open_two[0];

  // ROOM
  // The entries counted for the decision of a bus snoop that issues in the next clock: those free at the start of this
  // clock, and those whose every remaining target core is presenting a beat of their message other than a first beat
  // that it has held for a clock or more, which are released by that decision if those cores keep taking beats. The
  // tag pipelines hold a bus snoop back while its entry may not be there at its decision.
  logic [ME-1:0] ending;
  logic [5:0] ending_count;

  for (genvar entry = 0; entry < ME; entry++) begin : g_ending
    logic [3:0] ending_core;

    for (genvar core = 0; core < 4; core++) begin : g_core
      assign ending_core[core] = finishing[core] && finishing_index[core] == INDEX_BITS'(entry);
    end

    assign ending[entry] = valid[entry] && keep[entry] != 4'b0 && (keep[entry] & ~ending_core) == 4'b0;
  end

  always_comb begin
    ending_count = '0;
    for (int entry = 0; entry < ME; entry++) begin
      ending_count = ending_count + 6'(ending[entry]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_count <= 6'(ME);
    end else begin
      room_count <= free_after - 6'(new_alloc) + ending_count;
    end
  end

  // READ PORT
  // Each entry gates its own word with its select, and a balanced OR tree joins them.
  logic [2*TREE_LEAVES-2:0][READ_BITS-1:0] read_tree;

  for (genvar leaf = 0; leaf < TREE_LEAVES; leaf++) begin : g_leaf
    if (leaf < ME) begin : g_used
      assign read_tree[TREE_LEAVES-1+leaf] = read_word[leaf];
    end else begin : g_empty
      assign read_tree[TREE_LEAVES-1+leaf] = '0;
    end
  end

  for (genvar node = 0; node < TREE_LEAVES-1; node++) begin : g_node
    assign read_tree[node] = read_tree[2*node+1] | read_tree[2*node+2];
  end

  assign {read_kind, read_line, read_data, read_mask, read_poison} = read_tree[0];

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(query_valid[0] && query_valid[1]));
  assert property (@(posedge clk) disable iff (!rst_n) !(dec_valid[0] && dec_valid[1]));
  assert property (@(posedge clk) disable iff (!rst_n) !(message && victim));
  assert property (@(posedge clk) disable iff (!rst_n) !new_alloc || free != '0);
  assert property (@(posedge clk) disable iff (!rst_n) !new_valid || new_targets != 4'b0);

endmodule
