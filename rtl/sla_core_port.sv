// Core update port that sends each queued message as registered beats with a fresh check byte.
module sla_core_port #(
  parameter int MERGE_ENTRIES = 32,
  parameter int INDEX_BITS = $clog2(MERGE_ENTRIES)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // LINE LOADS
  input  logic load_read,              // line from the read port arrives at this edge
  input  logic load_direct,            // staged line of a new entry arrives at this edge
  input  logic allowed,                // budget lets a message start at this edge
  input  logic [INDEX_BITS-1:0] read_index,
  input  logic [1:0] read_kind,
  input  logic [33:0] read_line,
  input  logic [255:0] read_data,
  input  logic [31:0] read_mask,
  input  logic [3:0] read_poison,
  input  logic [INDEX_BITS-1:0] new_index,
  input  logic [1:0] new_kind,
  input  logic [33:0] new_line,
  input  logic [255:0] new_data,
  input  logic [31:0] new_mask,
  input  logic [3:0] new_poison,

  // STATUS TO THE SCHEDULER AND MERGE BUFFER
  output logic accept,                 // read line taken at this edge
  output logic start,                  // first beat of a message leaves at this edge
  output logic free_soon,              // two beats or fewer left in the line register, and not held
  output logic unstarted,              // line register holds a message that has not started
  output logic empty,
  output logic done,                   // last beat was taken at the previous edge
  output logic [INDEX_BITS-1:0] done_index,
  output logic finishing,              // beat on the pins is new, the last, or a later beat of an update than the first
  output logic [INDEX_BITS-1:0] finishing_index,

  // CORE PINS
  output logic upd_valid,
  input  logic upd_ready,
  output logic [1:0] upd_kind,
  output logic [33:0] upd_addr,
  output logic [1:0] upd_beat,
  output logic [63:0] upd_data,
  output logic [7:0] upd_mask,
  output logic [7:0] upd_ecc
);

  import sla_pkg::*;

  localparam int STORE_BITS = 256 + 32 + 4 + 34 + 2 + INDEX_BITS;
  localparam int STORE_LANES = (STORE_BITS + 7) / 8;
  localparam int OUT_BITS = INDEX_BITS + 1 + 8 + 8 + 64 + 2 + 34 + 2;
  localparam int OUT_LANES = (OUT_BITS + 7) / 8;

  logic line_valid;
  logic [1:0] line_beat;               // next beat to send
  logic [INDEX_BITS-1:0] line_index;
  logic [1:0] line_kind;
  logic [33:0] line_addr;
  logic [255:0] line_data;
  logic [31:0] line_mask;
  logic [3:0] line_poison;
  logic line_last;
  logic out_last;
  logic [INDEX_BITS-1:0] out_index;
  logic advance;
  logic first;
  logic move;
  logic [1:0] beat;
  logic [1:0] beat_kind;
  logic [33:0] beat_addr;
  logic [INDEX_BITS-1:0] beat_index;
  logic [63:0] beat_word;
  logic [7:0] beat_mask;
  logic beat_poison;
  logic beat_last;
  logic [63:0] beat_data;
  logic [7:0] beat_check;
  logic line_load;
  logic held;                          // core holds a full line register
  logic [OUT_BITS-1:0] out_in;
  logic [OUT_BITS-1:0] out_store;
  logic [STORE_BITS-1:0] line_in;
  logic [STORE_BITS-1:0] line_store;

  // BEAT CHOICE
  // The line register feeds the output register. An empty port takes the first beat of a direct load
  // straight from the staged line, so an idle core sees it one edge after the decision.
  assign advance = !upd_valid || upd_ready;
  assign first = line_valid ? line_beat == 2'd0 : 1'b1;
  assign move = advance && (line_valid || load_direct) && (!first || allowed);
  assign start = move && first;
  assign line_last = line_kind != MSG_UPDATE || line_beat == 2'd3;
  assign accept = load_read && (!line_valid || (move && line_last));

  assign beat = line_valid ? line_beat : 2'd0;
  assign beat_kind = line_valid ? line_kind : new_kind;
  assign beat_addr = line_valid ? line_addr : new_line;
  assign beat_index = line_valid ? line_index : new_index;
  assign beat_word = line_valid ? line_data[64*beat +: 64] : new_data[63:0];
  assign beat_mask = line_valid ? line_mask[8*beat +: 8] : new_mask[7:0];
  assign beat_poison = line_valid ? line_poison[beat] : new_poison[0];
  assign beat_last = beat_kind != MSG_UPDATE || beat == 2'd3;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign beat_data[8*lane +: 8] = beat_word[8*lane +: 8] & {8{beat_mask[lane]}};
  end

  sla_secded_enc64 u_encode (
    .data(beat_data),
    .check(beat_check)
  );

  // LINE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_beat <= '0;
    end else if (accept) begin
      line_valid <= 1'b1;
      line_beat <= '0;
    end else if (load_direct) begin
      line_valid <= !move || new_kind == MSG_UPDATE;
      line_beat <= {1'b0, move};
    end else if (move) begin
      line_valid <= !line_last;
      line_beat <= line_beat + 2'd1;
    end
  end

  // The line register is written through byte-lane clock gates. A load from the read port depends on
  // the core's ready, which arrives late, so it reaches only the gate enables and not a wide hold mux.
  assign line_load = accept || load_direct;
  assign line_in = load_direct ? {new_index, new_kind, new_line, new_poison, new_mask, new_data}
                                              : {read_index, read_kind, read_line, read_poison, read_mask, read_data};

  for (genvar lane = 0; lane < STORE_LANES; lane++) begin : g_lane_store
    localparam int WIDTH = (8 * lane + 8 <= STORE_BITS) ? 8 : STORE_BITS - 8 * lane;

    logic lane_clk;
    logic [WIDTH-1:0] lane_store;

    sla_clock_gate u_gate (
      .clk(clk),
      .enable(line_load),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_store <= line_in[8*lane +: WIDTH];
    end

    assign line_store[8*lane +: WIDTH] = lane_store;
  end

  assign {line_index, line_kind, line_addr, line_poison, line_mask, line_data} = line_store;

  // OUTPUT REGISTER
  // Every pin has its own register. The fields are gated by byte lane for the same reason as the line.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else if (advance) begin
      upd_valid <= move;
    end
  end

  assign out_in = {beat_index, beat_last, beat_check ^ (beat_poison ? POISON_FLIP : 8'h00), beat_mask, beat_data, beat, beat_addr, beat_kind};

  for (genvar lane = 0; lane < OUT_LANES; lane++) begin : g_lane_out
    localparam int WIDTH = (8 * lane + 8 <= OUT_BITS) ? 8 : OUT_BITS - 8 * lane;

    logic lane_clk;
    logic [WIDTH-1:0] lane_out;

    sla_clock_gate u_gate (
      .clk(clk),
      .enable(move),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_out <= '0;
      end else begin
        lane_out <= out_in[8*lane +: WIDTH];
      end
    end

    assign out_store[8*lane +: WIDTH] = lane_out;
  end

  assign {out_index, out_last, upd_ecc, upd_mask, upd_data, upd_beat, upd_addr, upd_kind} = out_store;

  // STATUS
  // A port that refused a read stays out of the selection until a beat moves, so a stalled core takes
  // no reads from the ports that can use them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (move) begin
      held <= 1'b0;
    end else if (load_read && !accept) begin
      held <= 1'b1;
    end
  end

  // A message on the pins has its last beat taken within four edges if the core keeps its ready high. A first beat
  // that the core has left on the pins for a clock or more is not counted: that core has stalled.
  logic out_fresh;                     // the beat on the pins arrived at the last edge

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_fresh <= 1'b0;
    end else begin
      out_fresh <= move;
    end
  end

  assign finishing = upd_valid && (out_fresh || out_last || upd_beat != 2'd0);
  assign finishing_index = out_index;

  assign free_soon = (!line_valid || line_kind != MSG_UPDATE || line_beat[1]) && !held;
  assign unstarted = line_valid && line_beat == 2'd0;
  assign empty = !line_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      done_index <= '0;
    end else begin
      done <= upd_valid && upd_ready && out_last;
      done_index <= out_index;
    end
  end

endmodule
