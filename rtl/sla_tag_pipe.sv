// Tag pipeline of one bank from arbitration to tag write and response.
module sla_tag_pipe
  import sla_pkg::*;
#(
  parameter int BANK = 0,
  parameter int MERGE_ENTRIES = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic issue_slot,
  output logic clear_done,
  input  logic bus_valid,
  input  snoop_t bus_op,
  output logic bus_pop,
  input  logic [3:0] lk_valid,
  input  logic [3:0] lk_unlock,
  input  logic [3:0][33:0] lk_line,
  output logic [3:0] lk_pop,
  output logic [3:0] lk_resp_valid,
  output logic [1:0] lk_resp_status,
  output logic [MERGE_ENTRIES-1:0] lk_resp_wait,
  output logic query_valid,
  output logic [33:0] query_line,
  input  logic [3:0] ans_targets,
  input  logic [MERGE_ENTRIES-1:0] ans_match,
  input  logic free_one,
  input  logic free_two,
  input  logic [5:0] room_count,
  input  logic write_pending,
  input  logic [1:0] other_claims,
  output logic [1:0] claims,
  input  logic [MERGE_ENTRIES-1:0] entry_release,
  output logic dec_valid,
  output logic dec_bus,
  output logic dec_slot_free,
  output logic dec_msg_valid,
  output logic [1:0] dec_msg_kind,
  output logic [3:0] dec_msg_targets,
  output logic [33:0] dec_line,
  output logic dec_victim_valid,
  output logic [3:0] dec_victim_targets,
  output logic [33:0] dec_victim_line,
  output logic rsp_valid,
  output logic [7:0] rsp_id,
  output logic [3:0] rsp_status,
  output logic [2:0] rsp_way,
  output logic [33:0] rsp_victim,
  output logic tag_ce_event,
  output logic tag_ue_event,
  output logic retry_event,
  output logic fence_held,
  input  logic inject_arm,
  input  logic [5:0] inject_bit_a,
  input  logic [5:0] inject_bit_b,
  input  logic [2:0] inject_way,
  input  logic inject_double,
  output logic inject_taken
);

  // OPERATION RECORD
  typedef struct packed {
    logic lock;                    // command from a lock port
    logic unlock;
    logic bad;
    logic [3:0] opcode;
    logic [2:0] source;            // lock port number for lock commands
    logic [7:0] id;
    logic [LINE_BITS-1:0] line;
  } op_t;

  localparam way_t INVALID_WAY = '0;

  function automatic logic [7:0] lowest_set(input logic [7:0] ways);
    logic [7:0] lowest;
    logic below;
    below = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      lowest[w] = ways[w] && !below;
      below = below || ways[w];
    end
    return lowest;
  endfunction

  function automatic logic [2:0] way_index(input logic [7:0] one_hot);
    logic [2:0] index;
    index = 3'd0;
    for (int w = 0; w < WAYS; w++) begin
      index = index | (one_hot[w] ? 3'(w) : 3'd0);
    end
    return index;
  endfunction

  logic clearing;
  logic [8:0] clear_row;
  logic a1_valid;
  op_t a1_op;
  logic a2_valid;
  op_t a2_op;
  logic a2_bypass;
  logic a3_valid;
  op_t a3_op;
  logic [ROW_BITS-1:0] written_row;

  // TAG CLEAR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= 9'd0;
    end else if (clearing) begin
      clear_row <= clear_row + 9'd1;
      clearing <= (clear_row != 9'd511);
    end
  end

  assign clear_done = !clearing;

  // ARBITRATION
  // Bus and lock ports take turns when both wait, and the lock ports rotate among themselves.
  logic [3:0] lock_request;
  logic lock_any;
  logic lock_turn;
  logic [1:0] lock_pointer;
  logic [1:0] lock_port;
  logic grant_bus;
  logic issue;
  op_t issue_op;

  for (genvar n = 0; n < CORES; n++) begin : g_lock_request
    assign lock_request[n] = lk_valid[n] && (lk_line[n][0] == 1'(BANK));
  end

  // ENTRY ROOM
  // A bus snoop issues only while the merge buffer's room (free entries, with those that the cores are about to
  // release) exceeds the entries that the bus operations ahead of it can take before its decision: the entry write of
  // this clock, the other bank's operations at a3 and a1, and this bank's at a2. With none of them in flight it issues
  // at once, and at its decision it is retried if it needs an entry and none is free.
  logic [2:0] claims_ahead;
  logic entry_room;
  logic bus_ready;

  assign claims = {a3_valid && !a3_op.lock, a1_valid && !a1_op.lock};
  assign claims_ahead = 3'(write_pending) + 3'(other_claims[1]) + 3'(a2_valid && !a2_op.lock) + 3'(other_claims[0]);
  assign entry_room = (room_count > 6'(claims_ahead)) || (claims_ahead == 3'd0);
  assign bus_ready = bus_valid && entry_room;

  assign lock_any = |lock_request;
  assign grant_bus = bus_ready && !(lock_any && lock_turn);
  assign issue = issue_slot && !clearing && (bus_ready || lock_any);
  assign bus_pop = issue && grant_bus;

  always_comb begin
    lock_port = lock_pointer;
    for (int offset = CORES - 1; offset >= 0; offset--) begin
      if (lock_request[2'(lock_pointer + 2'(offset))]) begin
        lock_port = 2'(lock_pointer + 2'(offset));
      end
    end
  end

  for (genvar n = 0; n < CORES; n++) begin : g_lock_pop
    assign lk_pop[n] = issue && !grant_bus && (lock_port == 2'(n));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_turn <= 1'b0;
      lock_pointer <= 2'd0;
    end else if (issue) begin
      lock_turn <= grant_bus;
      if (!grant_bus) begin
        lock_pointer <= lock_port + 2'd1;
      end
    end
  end

  // ISSUE (a1)
  assign issue_op.lock = !grant_bus;
  assign issue_op.unlock = lk_unlock[lock_port];
  assign issue_op.bad = grant_bus && ((bus_op.opcode > OP_INVALIDATE) || ((bus_op.opcode == OP_WRITE) && (bus_op.size > 3'd5)));
  assign issue_op.opcode = bus_op.opcode;
  assign issue_op.source = grant_bus ? bus_op.source : {1'b0, lock_port};
  assign issue_op.id = bus_op.id;
  assign issue_op.line = grant_bus ? bus_op.line : lk_line[lock_port];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
    end else begin
      a1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    a1_op <= issue_op;
  end

  // TAG MEMORY
  // Reads happen at issue edges and writes at a4 edges, which the fixed bank phase keeps apart.
  logic ram_enable;
  logic ram_write;
  logic [8:0] ram_address;
  logic [ROW_BITS-1:0] ram_write_row;
  logic [ROW_BITS-1:0] ram_read_row;
  logic [ROW_BITS-1:0] write_row;

  assign ram_enable = clearing || a3_valid || issue;
  assign ram_write = clearing || a3_valid;
  assign ram_address = clearing ? clear_row : (a3_valid ? a3_op.line[9:1] : issue_op.line[9:1]);
  assign ram_write_row = clearing ? '0 : write_row;

  sla_tag_ram u_tag_ram (
    .clk(clk),
    .test_mode(test_mode),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_row(ram_write_row),
    .read_row(ram_read_row)
  );

  // READ (a2)
  // The previous operation of this bank writes its row at this operation's a2 edge, after this
  // operation has read it, so a matching set takes the written row instead of the memory's.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a2_valid <= 1'b0;
      a2_bypass <= 1'b0;
    end else begin
      a2_valid <= a1_valid;
      a2_bypass <= a1_valid && a3_valid && (a1_op.line[9:1] == a3_op.line[9:1]);
    end
  end

  always_ff @(posedge clk) begin
    a2_op <= a1_op;
  end

  assign query_valid = a2_valid;
  assign query_line = a2_op.line;

  // COMPARE
  logic [WAYS-1:0][WAY_BITS-1:0] read_way;
  way_t [WAYS-1:0] corrected_way;
  logic [WAYS-1:0] single_error;
  logic [WAYS-1:0] double_error;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_free;
  logic [WAYS-1:0] way_replaceable;
  logic [3:0] source_bit;

  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    assign read_way[w] = a2_bypass ? written_row[WAY_BITS*w+:WAY_BITS] : ram_read_row[WAY_BITS*w+:WAY_BITS];

    sla_secded_dec33 u_decode (
      .data(read_way[w][WAY_PAYLOAD_BITS-1:0]),
      .check(read_way[w][WAY_BITS-1:WAY_PAYLOAD_BITS]),
      .corrected(corrected_way[w]),
      .single_error(single_error[w]),
      .double_error(double_error[w])
    );

    assign way_hit[w] = !double_error[w] && (corrected_way[w].state != MESI_I) && (corrected_way[w].tag == a2_op.line[33:10]);
    assign way_free[w] = !double_error[w] && (corrected_way[w].state == MESI_I);
    assign way_replaceable[w] = !double_error[w] && !corrected_way[w].lock;
  end

  // RETRY LIST
  // The names of the snoops retried and not yet passed, oldest first, in the order in which
  // the bus first sent them. A rule-keeping bus has at most RETRY_NAMES of them in one bank:
  // it sends a new snoop only while none that it has seen retried waits, and then at most
  // four snoops of the bank are in the ingress and one RETRY is on its way to the bus.
  localparam int RETRY_NAMES = 5;
  logic [RETRY_NAMES-1:0] retry_listed;       // filled from name 0 up
  logic [RETRY_NAMES-1:0][10:0] retry_name;
  logic [RETRY_NAMES-1:0] name_match;

  for (genvar k = 0; k < RETRY_NAMES; k++) begin : g_name_match
    assign name_match[k] = retry_listed[k] && (retry_name[k] == {a2_op.source, a2_op.id});
  end

  for (genvar n = 0; n < CORES; n++) begin : g_source_bit
    assign source_bit[n] = (a2_op.source == 3'(n));
  end

  // COMPARE RESULT (a3)
  way_t [WAYS-1:0] a3_way;
  logic [WAYS-1:0][6:0] a3_check;
  logic [WAYS-1:0] a3_single;
  logic [WAYS-1:0] a3_fenced;
  logic [WAYS-1:0] a3_hit;
  logic [WAYS-1:0] a3_free;
  logic [WAYS-1:0] a3_replaceable;
  logic a3_record_block;
  logic a3_listed;
  logic [3:0] a3_source_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a3_valid <= 1'b0;
    end else begin
      a3_valid <= a2_valid;
    end
  end

  always_ff @(posedge clk) begin
    a3_op <= a2_op;
    a3_single <= single_error;
    a3_fenced <= double_error;
    a3_hit <= way_hit;
    a3_free <= way_free;
    a3_replaceable <= way_replaceable;
    a3_record_block <= retry_listed[0] && !name_match[0] && !a2_op.lock;
    a3_listed <= |name_match;
    a3_source_bit <= source_bit;
    for (int w = 0; w < WAYS; w++) begin
      a3_way[w] <= corrected_way[w];
      a3_check[w] <= read_way[w][WAY_BITS-1:WAY_PAYLOAD_BITS];
    end
  end

  // HIT WAY
  logic hit;
  logic [2:0] hit_index;
  way_t hit_way;
  logic [3:0] others;
  logic others_any;
  logic source_core;
  logic source_holds;
  logic [3:0] shared_presence;

  always_comb begin
    hit_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_way = hit_way | (a3_way[w] & {WAY_PAYLOAD_BITS{a3_hit[w]}});
    end
  end

  assign hit = |a3_hit;
  assign hit_index = way_index(a3_hit);
  assign source_core = |a3_source_bit;
  assign others = hit_way.presence & ~a3_source_bit;
  assign others_any = |others;
  assign source_holds = |(hit_way.presence & a3_source_bit);
  assign shared_presence = hit_way.presence | a3_source_bit;

  // VICTIM CHOICE
  logic [2:0] replace_pointer;
  logic [WAYS-1:0] pointer_mask;
  logic [WAYS-1:0] upper_replaceable;
  logic [WAYS-1:0] replace_choice;
  logic [WAYS-1:0] victim;
  logic victim_found;
  logic victim_replace;
  logic [2:0] victim_index;
  way_t victim_way;
  logic [LINE_BITS-1:0] victim_line;

  assign pointer_mask = 8'hff << replace_pointer;

  assign upper_replaceable = a3_replaceable & pointer_mask;
  assign replace_choice = lowest_set((|upper_replaceable) ? upper_replaceable : a3_replaceable);
  assign victim_replace = !(|a3_free);
  assign victim = victim_replace ? replace_choice : lowest_set(a3_free);
  assign victim_found = !victim_replace || (|a3_replaceable);
  assign victim_index = way_index(victim);

  always_comb begin
    victim_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      victim_way = victim_way | (a3_way[w] & {WAY_PAYLOAD_BITS{victim[w]}});
    end
  end

  assign victim_line = {victim_way.tag, a3_op.line[9:1], 1'(BANK)};

  // DECISION
  logic busy_retry;
  logic retry;
  logic [2:0] outcome;
  logic message;
  logic [1:0] message_kind;
  logic allocate;
  logic [1:0] lock_status;
  logic unlock_done;
  logic hit_reported;
  way_t next_way;

  assign busy_retry = !a3_op.lock && (ans_targets != 4'd0) && ((a3_op.opcode == OP_READ_UNIQUE) || (a3_op.opcode == OP_INVALIDATE) || (|(ans_targets & a3_source_bit)));

  always_comb begin
    outcome = RSP_MISS;
    message = 1'b0;
    message_kind = MSG_SNOOP_INVALIDATE;
    allocate = 1'b0;
    lock_status = LOCK_ABSENT;
    unlock_done = 1'b0;
    hit_reported = 1'b0;
    next_way = hit_way;
    if (a3_op.lock) begin
      if (a3_op.unlock) begin
        lock_status = UNLOCK_NOT_OWNER;
        if (hit && hit_way.lock && (hit_way.owner == a3_op.source[1:0])) begin
          lock_status = UNLOCK_DONE;
          unlock_done = 1'b1;
          next_way.lock = 1'b0;
        end
      end else if (hit && source_holds) begin
        if (hit_way.lock && (hit_way.owner != a3_op.source[1:0])) begin
          lock_status = LOCK_LOCKED_OTHER;
        end else if (!hit_way.lock && !(|(a3_replaceable & ~a3_hit))) begin
          lock_status = LOCK_LAST_WAY;
        end else begin
          lock_status = LOCK_GRANTED;
          next_way.lock = 1'b1;
          next_way.owner = a3_op.source[1:0];
        end
      end
    end else if (a3_op.bad) begin
      outcome = RSP_BAD_CMD;
    end else if (hit) begin
      outcome = RSP_HIT;
      hit_reported = 1'b1;
      case (a3_op.opcode)
        OP_READ_SHARED: begin
          next_way.presence = shared_presence;
          if ((hit_way.state[1] && others_any) || ((shared_presence & (shared_presence - 4'd1)) != 4'd0)) begin
            next_way.state = MESI_S;
          end
          message = hit_way.state[1] && others_any;
          message_kind = MSG_SNOOP_SHARED;
        end
        OP_READ_UNIQUE: begin
          if (hit_way.lock && others_any) begin
            outcome = RSP_LOCKED;
          end else if (source_core) begin
            next_way.state = MESI_M;
            next_way.presence = a3_source_bit;
            message = others_any;
          end else begin
            next_way = INVALID_WAY;
            message = others_any;
          end
        end
        OP_WRITE: begin
          if (!hit_way.lock) begin
            next_way.presence = hit_way.presence & a3_source_bit;
            next_way.state = MESI_M;
            if (!source_holds) begin
              next_way = INVALID_WAY;
            end
            message = others_any;
          end else if (others_any) begin
            outcome = RSP_UPDATE;
            message = 1'b1;
            message_kind = MSG_UPDATE;
          end
        end
        OP_EVICT: begin
          if (hit_way.lock && source_core && (hit_way.owner == a3_op.source[1:0])) begin
            outcome = RSP_LOCKED;
          end else begin
            next_way.presence = others;
            if (!others_any) begin
              next_way = INVALID_WAY;
            end
          end
        end
        default: begin
          if (hit_way.lock) begin
            outcome = RSP_LOCKED;
          end else begin
            next_way = INVALID_WAY;
            message = others_any;
          end
        end
      endcase
    end else if (source_core && ((a3_op.opcode == OP_READ_SHARED) || (a3_op.opcode == OP_READ_UNIQUE))) begin
      if (victim_found) begin
        allocate = 1'b1;
        outcome = victim_replace ? RSP_MISS_REPLACE : RSP_MISS;
        next_way.presence = a3_source_bit;
        next_way.owner = 2'd0;
        next_way.lock = 1'b0;
        next_way.state = (a3_op.opcode == OP_READ_SHARED) ? MESI_E : MESI_M;
      end else begin
        outcome = RSP_NO_VICTIM;
      end
    end
    next_way.tag = a3_op.line[33:10];
  end

  // A decision needs one entry for its write in the next clock: one that is free at the start of this clock or
  // released at its edge. The entry write in this clock (write_pending: the other bank's decision of the last clock)
  // takes one of them first. A write that merges is counted too.
  assign retry = a3_record_block || (!a3_op.bad && busy_retry) ||
                 ((message || (allocate && victim_replace)) && !(write_pending ? free_two : free_one));

  // NEW ROW
  // Fenced ways are written back exactly as read, so the fence stays until the next reset.
  logic [6:0] next_check;
  logic [WAYS-1:0][6:0] old_check;
  logic [WAYS-1:0] way_update;
  logic [WAYS-1:0][WAY_BITS-1:0] kept_way;
  logic [WAYS-1:0][WAY_BITS-1:0] inject_flip;
  logic inject_now;

  sla_secded_enc33 u_encode_next (
    .data(next_way),
    .check(next_check)
  );

  assign way_update = retry ? '0 : ((a3_hit & {WAYS{hit}}) | (victim & {WAYS{allocate}}));
  assign inject_now = a3_valid && inject_arm;
  assign inject_taken = inject_now;

  for (genvar w = 0; w < WAYS; w++) begin : g_row
    sla_secded_enc33 u_encode_old (
      .data(a3_way[w]),
      .check(old_check[w])
    );

    assign kept_way[w] = a3_fenced[w] ? {a3_check[w], a3_way[w]} : {old_check[w], a3_way[w]};

    for (genvar b = 0; b < WAY_BITS; b++) begin : g_flip
      assign inject_flip[w][b] = inject_now && (inject_way == 3'(w)) && ((inject_bit_a == 6'(b)) || (inject_double && (inject_bit_b == 6'(b))));
    end

    assign write_row[WAY_BITS*w+:WAY_BITS] = (way_update[w] ? {next_check, next_way} : kept_way[w]) ^ inject_flip[w];
  end

  always_ff @(posedge clk) begin
    if (a3_valid) begin
      written_row <= write_row;
    end
  end

  // REPLACEMENT POINTER AND RETRY LIST
  // Every snoop but the oldest listed one is retried, so a snoop that passes with names listed is
  // the oldest. A retried snoop not yet listed goes to the back, one listed keeps its place.
  logic list_pop;
  logic list_push;
  logic [RETRY_NAMES-1:0] list_tail;

  assign list_pop = a3_valid && !a3_op.lock && !retry && retry_listed[0];
  assign list_push = a3_valid && !a3_op.lock && retry && !a3_listed;
  assign list_tail = {retry_listed[RETRY_NAMES-2:0], 1'b1} & ~retry_listed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replace_pointer <= 3'd0;
      retry_listed <= '0;
    end else begin
      if (a3_valid && !a3_op.lock && allocate && victim_replace && !retry) begin
        replace_pointer <= victim_index + 3'd1;
      end
      if (list_pop) begin
        retry_listed <= retry_listed >> 1;
      end else if (list_push) begin
        retry_listed <= retry_listed | list_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (list_pop) begin
      retry_name <= retry_name >> 11;
    end else if (list_push) begin
      for (int k = 0; k < RETRY_NAMES; k++) begin
        if (list_tail[k]) begin
          retry_name[k] <= {a3_op.source, a3_op.id};
        end
      end
    end
  end

  assign fence_held = retry_listed[0];

  // RESPONSE AND DECISION (a4)
  logic [MERGE_ENTRIES-1:0] wait_entries;
  logic respond;

  assign respond = a3_valid && !a3_op.lock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      dec_valid <= 1'b0;
      dec_bus <= 1'b0;
      dec_slot_free <= 1'b0;
      dec_msg_valid <= 1'b0;
      dec_victim_valid <= 1'b0;
      lk_resp_valid <= 4'd0;
      tag_ce_event <= 1'b0;
      tag_ue_event <= 1'b0;
      retry_event <= 1'b0;
    end else begin
      rsp_valid <= respond;
      dec_valid <= a3_valid;
      dec_bus <= respond;
      dec_slot_free <= respond && !retry && !retry_listed[0];
      dec_msg_valid <= a3_valid && message && !retry;
      dec_victim_valid <= a3_valid && allocate && victim_replace && !retry;
      for (int n = 0; n < CORES; n++) begin
        lk_resp_valid[n] <= a3_valid && a3_op.lock && (a3_op.source[1:0] == 2'(n));
      end
      tag_ce_event <= a3_valid && (|a3_single);
      tag_ue_event <= a3_valid && (|a3_fenced);
      retry_event <= respond && retry;
    end
  end

  // The response fields are zero between responses.
  always_ff @(posedge clk) begin
    rsp_id <= respond ? a3_op.id : 8'd0;
    rsp_status <= respond ? {|a3_fenced, retry ? RSP_RETRY : outcome} : 4'd0;
    rsp_way <= (!respond || retry || !(hit_reported || allocate)) ? 3'd0 : (allocate ? victim_index : hit_index);
    rsp_victim <= (respond && allocate && victim_replace && !retry) ? victim_line : '0;
    dec_msg_kind <= message_kind;
    dec_msg_targets <= others;
    dec_line <= a3_op.line;
    dec_victim_targets <= victim_way.presence;
    dec_victim_line <= victim_line;
    lk_resp_status <= (a3_valid && a3_op.lock) ? lock_status : 2'd0;
    wait_entries <= (a3_valid && unlock_done) ? (ans_match & ~entry_release) : '0;
  end

  // An entry released while the response is out is already gone from the wait set.
  assign lk_resp_wait = wait_entries & ~entry_release;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && clear_done) begin
      assert (!(issue && a3_valid));
      assert (!(a1_valid && a2_valid));
      assert (!a3_valid || ((a3_hit & (a3_hit - 8'd1)) == 8'd0));
      assert (!list_push || !retry_listed[RETRY_NAMES-1]);
    end
  end

endmodule
