package hsr_tb_pkg;

  // SIZES
  localparam int STAMP_BITS = 560;
  localparam int LANE_BITS  = 160;
  localparam int TU_BITS    = 46;
  localparam int LATENCY    = 139;
  localparam int WINDOW     = 128;
  localparam int SB_ENTRIES = 128;
  localparam int TILES      = 1024;
  localparam int R_MAX      = 2048;
  localparam int GUARD_LOAD = R_MAX + 139;    // tile-update guard, in advances
  localparam int CAPACITY   = 16;
  localparam int CLEARS_MAX = 48;             // per R_MAX cycles, below the interface's 64
  localparam logic [23:0] FAR = 24'hff_ffff;

  // FORMATS
  typedef struct packed {
    logic [31:0]      handle;
    logic             discard;
    logic             blend;
    logic [3:0][23:0] depth;
    logic [3:0]       coverage;
  } quad_t;

  typedef struct packed {
    quad_t [3:0] quad;
    logic        zfail_effects;
    logic        zwrite;
    logic        ztest;
    logic        clear;
    logic [9:0]  y;
    logic [9:0]  x;
  } stamp_t;

  typedef struct packed {
    logic [5:0] epoch;
    logic [9:0] y;
    logic [9:0] x;
    quad_t      quad;
  } lane_t;

  typedef struct packed {
    logic [5:0]  epoch;
    logic [7:0]  tile_y;
    logic [7:0]  tile_x;
    logic [23:0] zfar;
  } tile_update_t;

  typedef struct packed {
    logic [23:0] depth;
    logic [31:0] colour;
    logic [15:0] stencil;
  } pixel_t;

  typedef enum logic [1:0] {KEEP, REPLACE, INCREMENT, INVERT} stencil_op_e;

  // Depth test of a draw without ztest, which covers LESS and LEQUAL only
  typedef enum logic [2:0] {ALWAYS, GREATER, GEQUAL, EQUAL, NOTEQUAL} depth_function_e;

  typedef struct packed {
    bit          test;                       // passes where stencil[7:0] differs from the reference
    logic [7:0]  reference_value;
    stencil_op_e fail_op;
    stencil_op_e zfail_op;
    stencil_op_e pass_op;
  } stencil_t;

  typedef struct packed {
    bit              ztest;
    bit              zwrite;
    bit              less_equal;
    depth_function_e depth_function;
    stencil_t        stencil;
    int              accepted;
    int              accept_cycle;
  } draw_state_t;

  typedef struct packed {
    bit         valid;
    bit         care;
    bit         counting;                   // header of a read of a counter that is counting
    logic [7:0] data;
  } ring_byte_t;

  typedef enum int {UNTESTED, KILLABLE, KILLER, OBSERVER} quad_class_e;

  typedef enum int {
    KIND_KILLER, KIND_BLEND, KIND_DISCARD, KIND_NOWRITE, KIND_UNTESTED, KIND_ZFAIL, KIND_POISON, KIND_CLEAR
  } stamp_kind_e;

  localparam int KINDS = 8;

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 12) $display("ERROR %s", message);
  endfunction

  // CLASSES AND ADDRESSES
  // A stencil draw is an observer whatever its depth test, since its stencil
  // result follows the stored depth under GREATER or EQUAL as well.
  function automatic quad_class_e quad_class(stamp_t stamp, int q);
    if (stamp.zfail_effects) return OBSERVER;
    if (!stamp.ztest) return UNTESTED;
    if (stamp.zwrite && !stamp.quad[q].blend && !stamp.quad[q].discard) return KILLER;
    return KILLABLE;
  endfunction

  // The rasterizer sets zfail_effects whenever the stencil test or any
  // stencil write is on, so that only quads without stencil effects kill.
  function automatic bit stencil_on(stencil_t stencil);
    return stencil.test || stencil.fail_op != KEEP || stencil.zfail_op != KEEP || stencil.pass_op != KEEP;
  endfunction

  function automatic logic [15:0] stencil_result(stencil_op_e op, logic [15:0] value, logic [7:0] reference_value);
    case (op)
      REPLACE:   return {8'h00, reference_value};
      INCREMENT: return value + 16'd1;
      INVERT:    return ~value;
      default:   return value;
    endcase
  endfunction

  function automatic bit poisons(stamp_t stamp);
    return stamp.zwrite && !stamp.ztest;
  endfunction

  function automatic bit invalidates(stamp_t stamp);
    return stamp.clear || poisons(stamp);
  endfunction

  function automatic logic [9:0] tile_index(logic [7:0] tile_x, logic [7:0] tile_y);
    return {tile_y[4:0], tile_x[4:0]};
  endfunction

  function automatic logic [5:0] tile_tag(logic [7:0] tile_x, logic [7:0] tile_y);
    return {tile_y[7:5], tile_x[7:5]};
  endfunction

  function automatic logic [6:0] entry_index(logic [9:0] x, logic [9:0] y);
    logic [19:0] position;
    position = {y, x};
    return position[6:0] ^ position[13:7] ^ {1'b0, position[19:14]};
  endfunction

  function automatic logic [12:0] entry_tag(logic [9:0] x, logic [9:0] y);
    logic [19:0] position;
    position = {y, x};
    return position[19:7];
  endfunction

  function automatic logic [23:0] nearest_depth(quad_t quad);
    logic [23:0] nearest;
    nearest = FAR;
    for (int p = 0; p < 4; p++) begin
      if (quad.coverage[p] && quad.depth[p] < nearest) nearest = quad.depth[p];
    end
    return nearest;
  endfunction

  function automatic int position_key(logic [9:0] x, logic [9:0] y, int q);
    return (int'(y) << 12) | (int'(x) << 2) | q;
  endfunction

  function automatic int pixel_key(int x, int y);
    return (y << 12) | x;
  endfunction

  function automatic string lane_text(lane_t lane);
    return $sformatf("handle %08h cov %b pos (%0d,%0d) epoch %0d blend %0b discard %0b depth %06h/%06h/%06h/%06h",
                     lane.quad.handle, lane.quad.coverage, lane.x, lane.y, lane.epoch, lane.quad.blend,
                     lane.quad.discard, lane.quad.depth[0], lane.quad.depth[1], lane.quad.depth[2],
                     lane.quad.depth[3]);
  endfunction

  // RANDOM NUMBERS
  class Rng;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hd1b5_4a32_d192_ed03);
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function logic [31:0] next();
      logic [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_f491_4f6c_dd1d;
      return product[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // STAMPS IN FLIGHT
  class StampRecord;
    stamp_t          stamp;
    bit              bubble;
    bit              less_equal;             // depth function LEQUAL, else LESS
    depth_function_e depth_function;         // used without ztest
    int              seq;
    int              accepted;               // advance count of the accept edge
    int              accept_cycle;
    logic [5:0]      epoch;
    logic [3:0][3:0] entered;                // coverage after the coarse unit
    logic [3:0][3:0] remaining;              // coverage after losses and kills
    logic [3:0][3:0] released;               // pixels that can no longer be killed
    stencil_t        stencil;
    tile_update_t    updates [$];            // driven at the accept edge plus an offset
    int              update_offsets [$];

    function new();
      stamp = '0;
      bubble = 0;
      less_equal = 0;
      depth_function = ALWAYS;
      seq = 0;
      accepted = -1;
      accept_cycle = -1;
      epoch = '0;
      entered = '0;
      remaining = '0;
      released = '0;
      stencil = '0;
    endfunction
  endclass

  // REFERENCE MODEL
  class HsrModel;
    int          cycle;
    int          advances;
    int          reset_advances;             // advances at the last reset edge
    int          advance_cycle [int];        // cycle of each advance edge
    logic [7:0]  reset_history;              // bit n: rst_n low at the edge n cycles back
    bit          checking;

    // credit unit
    int          credit [4];
    logic [3:0]  pulse_last;
    bit          decision;                   // A0
    bit          distributed;                // A1
    bit          ready_next;                 // A2, stamp_ready in the next cycle

    // coarse unit
    bit          tile_valid [TILES];
    logic [5:0]  tile_tag_of [TILES];
    logic [23:0] tile_zfar [TILES];
    logic [5:0]  epoch;
    int          guard;
    int          guard_loaded;               // cycle of the last load
    int          guard_expired;              // cycle at which it last reached zero
    bit          update_live [2];
    tile_update_t update_data [2];
    bit          cull_enable;
    bit          kill_enable [4];

    // scoreboards
    bit              sb_valid [4][SB_ENTRIES];
    logic [12:0]     sb_tag [4][SB_ENTRIES];
    logic [3:0]      sb_pixel_valid [4][SB_ENTRIES];
    logic [3:0][23:0] sb_depth [4][SB_ENTRIES];
    int              sb_owner [4][SB_ENTRIES][4];

    // stamps between acceptance and the lane register
    StampRecord  in_flight [int];

    // lane register, checked at the next edge
    bit          expect_valid [4];
    lane_t       expect_lane [4];

    // counters
    longint      stamps_accepted;
    longint      quads_sent;
    longint      quads_culled;
    longint      quads_missed;
    longint      quads_conflicted;
    longint      pixels_killed [4];
    longint      quads_dropped [4];

    int          events [string];

    function new();
      cycle = 0;
      advances = 0;
      // The history starts clear, so that checking begins only once the
      // first reset has reached every register (edge r+4). Outputs before
      // that come from the power-up state.
      reset_history = '0;
      checking = 0;
      cull_enable = 1;
      for (int s = 0; s < 4; s++) kill_enable[s] = 1;
      reset_state();
    endfunction

    function void note(string name, int count = 1);
      if (!events.exists(name)) events[name] = 0;
      events[name] += count;
    endfunction

    function int seen(string name);
      return events.exists(name) ? events[name] : 0;
    endfunction

    function void reset_state();
      reset_advances = advances;
      for (int l = 0; l < 4; l++) begin
        credit[l] = 0;
        expect_valid[l] = 0;
        expect_lane[l] = '0;
      end
      pulse_last = '0;
      decision = 0;
      distributed = 0;
      ready_next = 0;
      for (int t = 0; t < TILES; t++) begin
        tile_valid[t] = 0;
        tile_tag_of[t] = '0;
        tile_zfar[t] = '0;
      end
      epoch = '0;
      guard = GUARD_LOAD;
      guard_loaded = cycle;
      guard_expired = -1;
      update_live[0] = 0;
      update_live[1] = 0;
      update_data[0] = '0;
      update_data[1] = '0;
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < SB_ENTRIES; i++) begin
          sb_valid[s][i] = 0;
          sb_tag[s][i] = '0;
          sb_pixel_valid[s][i] = '0;
          sb_depth[s][i] = '0;
          for (int p = 0; p < 4; p++) sb_owner[s][i][p] = 0;
        end
        pixels_killed[s] = 0;
        quads_dropped[s] = 0;
      end
      in_flight.delete();
      stamps_accepted = 0;
      quads_sent = 0;
      quads_culled = 0;
      quads_missed = 0;
      quads_conflicted = 0;
    endfunction

    function bit busy();
      bit lanes;
      lanes = expect_valid[0] | expect_valid[1] | expect_valid[2] | expect_valid[3];
      return in_flight.size() > 0 || lanes;
    endfunction

    // CLK EDGE
    function void step(bit rst_n, bit ready, StampRecord accepted_record, logic [3:0] credit_return,
                       bit update_valid, tile_update_t update, logic [3:0] disp_valid, lane_t lanes [4]);
      bit          reset_edge;
      bit          inputs_ignored;
      bit          write_ok;
      bit          invalidate;
      bit          wrap;
      bit          decision_now;
      logic [3:0]  give_back;
      StampRecord  reading;
      StampRecord  leaving;

      cycle++;
      reset_history = {reset_history[6:0], ~rst_n};
      reset_edge = reset_history[4];
      inputs_ignored = reset_history[3] | reset_history[4];

      // OUTPUT CHECKS
      if (checking) begin
        if (ready != ready_next) begin
          fail($sformatf("cycle %0d: stamp_ready %0b, expected %0b (credits %0d %0d %0d %0d)", cycle, ready,
                         ready_next, credit[0], credit[1], credit[2], credit[3]));
        end
        for (int l = 0; l < 4; l++) begin
          if (disp_valid[l] != expect_valid[l]) begin
            fail($sformatf("cycle %0d lane %0d: disp_valid %0b, expected %0b%s", cycle, l, disp_valid[l],
                           expect_valid[l], expect_valid[l] ? {" for ", lane_text(expect_lane[l])}
                                                            : {", got ", lane_text(lanes[l])}));
          end else if (expect_valid[l] && lanes[l] != expect_lane[l]) begin
            fail($sformatf("cycle %0d lane %0d: got %s, expected %s", cycle, l, lane_text(lanes[l]),
                           lane_text(expect_lane[l])));
          end
        end
      end

      // ADVANCE
      reading = null;
      if (ready) begin
        advances++;
        advance_cycle[advances] = cycle;
        if (accepted_record != null) begin
          accepted_record.accepted = advances;
          accepted_record.accept_cycle = cycle;
          in_flight[advances] = accepted_record;
          stamps_accepted++;
        end
        if (in_flight.exists(advances - 2)) reading = in_flight[advances - 2];
      end else begin
        note("stall");
      end

      // COARSE UNIT AND SLICES
      write_ok = update_live[1] && update_data[1].epoch == epoch && guard == 0 && !reset_edge;
      if (update_live[1]) begin
        if (update_data[1].epoch != epoch) begin
          note("update_stale_epoch");
        end else if (guard != 0) begin
          note("update_guarded");
          if (guard == 1) note("update_guard_last");
          if (cycle - guard_loaded > GUARD_LOAD + 2) note("update_guarded_past_cycles");
        end else if (guard_expired == cycle - 1 && !reset_edge) begin
          note("update_guard_first");
        end
      end
      if (reading != null) read_stamp(reading, write_ok);
      invalidate = reading != null && invalidates(reading.stamp);
      if (write_ok && invalidate) note("update_lost_to_invalidation");
      if (write_ok && !invalidate) write_tile(update_data[1]);
      if (invalidate) begin
        for (int t = 0; t < TILES; t++) tile_valid[t] = 0;
      end
      // A clear from epoch 63 to 0 loads the guard like a poisoning stamp, so
      // that a late update of the frame 64 clears back is never written.
      wrap = reading != null && reading.stamp.clear && epoch == '1;
      if (wrap) note("epoch_wrap");
      if (reading != null && reading.stamp.clear) epoch = epoch + 1;
      if (reading != null && (poisons(reading.stamp) || wrap)) begin
        guard = GUARD_LOAD;
        guard_loaded = cycle;
      end else if (ready && guard > 0) begin
        guard--;
        if (guard == 0) guard_expired = cycle;
      end

      // LANE REGISTER
      give_back = '0;
      for (int l = 0; l < 4; l++) expect_valid[l] = 0;
      if (ready) begin
        leaving = in_flight.exists(advances - (LATENCY - 1)) ? in_flight[advances - (LATENCY - 1)] : null;
        for (int l = 0; l < 4; l++) begin
          if (leaving != null && leaving.remaining[l] != 0) begin
            expect_valid[l] = 1;
            expect_lane[l] = lane_of(leaving, l);
            quads_sent++;
          end else begin
            give_back[l] = 1;
          end
        end
        if (leaving != null) begin
          for (int l = 0; l < 4; l++) begin
            if (leaving.entered[l] != 0 && leaving.remaining[l] == 0) quads_dropped[l]++;
          end
          in_flight.delete(leaving.accepted);
        end
      end

      // CREDIT UNIT
      decision_now = !reset_edge && credit[0] > 0 && credit[1] > 0 && credit[2] > 0 && credit[3] > 0;
      for (int l = 0; l < 4; l++) begin
        credit[l] = credit[l] - int'(decision_now) + int'(give_back[l]) + int'(pulse_last[l]);
        if (credit[l] > 63) fail($sformatf("cycle %0d: lane %0d credit counter above 63", cycle, l));
      end
      pulse_last = inputs_ignored ? 4'b0 : credit_return;
      ready_next = inputs_ignored ? 1'b0 : distributed;
      distributed = decision;
      decision = decision_now;

      // TILE-UPDATE PORT
      update_live[1] = update_live[0];
      update_data[1] = update_data[0];
      update_live[0] = update_valid && !inputs_ignored;
      update_data[0] = update;

      // RESET
      if (reset_edge) begin
        reset_state();
        checking = 1;
      end
    endfunction

    function lane_t lane_of(StampRecord record, int l);
      lane_t lane;
      lane.quad = record.stamp.quad[l];
      lane.quad.coverage = record.remaining[l];
      lane.x = record.stamp.x;
      lane.y = record.stamp.y;
      lane.epoch = record.epoch;
      return lane;
    endfunction

    function void write_tile(tile_update_t update);
      logic [9:0] index;
      index = tile_index(update.tile_x, update.tile_y);
      tile_valid[index] = 1;
      tile_tag_of[index] = tile_tag(update.tile_x, update.tile_y);
      tile_zfar[index] = update.zfar;
      note("update_written");
    endfunction

    // Read edge: the advance edge that moves the stamp from C1 to C2.
    function void read_stamp(StampRecord record, bit write_ok);
      stamp_t      stamp;
      logic [9:0]  index;
      logic [9:0]  written;
      logic [5:0]  tag;
      bit          conflict;
      bit          hit;
      logic [3:0]  coverage;

      stamp = record.stamp;
      index = tile_index(stamp.x[9:2], stamp.y[9:2]);
      tag = tile_tag(stamp.x[9:2], stamp.y[9:2]);
      written = tile_index(update_data[1].tile_x, update_data[1].tile_y);
      conflict = write_ok && written[1:0] == index[1:0] && written[8:2] == index[8:2];
      hit = tile_valid[index] && tile_tag_of[index] == tag;
      record.epoch = stamp.clear ? epoch + 6'd1 : epoch;
      if (conflict && written != index) note("conflict_other_half");
      if (update_live[1] && !write_ok && written[1:0] == index[1:0] && written[8:2] == index[8:2]) begin
        note("dropped_update_at_read_edge");
      end

      for (int q = 0; q < 4; q++) begin
        coverage = stamp.quad[q].coverage;
        if ((quad_class(stamp, q) == KILLER || quad_class(stamp, q) == KILLABLE) && coverage != 0) begin
          if (invalidates(stamp)) begin
            if (conflict) begin
              quads_conflicted++;
              note("invalidation_conflict");
            end else begin
              quads_missed++;
              note("invalidation_miss");
            end
            if (hit && nearest_depth(stamp.quad[q]) > tile_zfar[index]) note("invalidation_behind_tile");
          end else if (conflict) begin
            quads_conflicted++;
            note("conflict");
          end else if (!hit) begin
            quads_missed++;
            note("miss");
          end else if (cull_enable && nearest_depth(stamp.quad[q]) > tile_zfar[index]) begin
            quads_culled++;
            coverage = '0;
            note("cull");
          end else begin
            note("hit");
          end
        end
        if (quad_class(stamp, q) == OBSERVER && coverage != 0 && hit && !conflict && !invalidates(stamp)
            && nearest_depth(stamp.quad[q]) > tile_zfar[index]) begin
          note("observer_behind_tile");
        end
        record.entered[q] = coverage;
        record.remaining[q] = coverage;
      end

      for (int s = 0; s < 4; s++) slice_test(s, record);
    endfunction

    // Scoreboard rules, one quad at a time in order.
    function void slice_test(int s, StampRecord record);
      stamp_t      stamp;
      quad_t       quad;
      quad_class_e kind;
      logic [3:0]  coverage;
      logic [6:0]  i;
      logic [12:0] tag;
      int          owner;

      stamp = record.stamp;
      quad = stamp.quad[s];
      kind = quad_class(stamp, s);
      coverage = record.remaining[s];
      if (invalidates(stamp)) begin
        for (int e = 0; e < SB_ENTRIES; e++) sb_valid[s][e] = 0;
        note("sb_invalidate");
      end
      if (coverage == 0 || kind == UNTESTED) return;

      i = entry_index(stamp.x, stamp.y);
      tag = entry_tag(stamp.x, stamp.y);
      if (!sb_valid[s][i] || sb_tag[s][i] != tag) begin
        if (kind == KILLER) begin
          if (sb_valid[s][i]) note("replace");
          sb_valid[s][i] = 1;
          sb_tag[s][i] = tag;
          sb_pixel_valid[s][i] = coverage;
          for (int p = 0; p < 4; p++) begin
            if (coverage[p]) begin
              sb_depth[s][i][p] = quad.depth[p];
              sb_owner[s][i][p] = record.accepted;
            end
          end
        end
        return;
      end

      for (int p = 0; p < 4; p++) begin
        if (coverage[p]) begin
          if (sb_pixel_valid[s][i][p] && kind != KILLER) begin
            if (!stamp.ztest) note("release_without_ztest");
            release_pixel(s, sb_owner[s][i][p], p, record.accepted);
          end
          if (!sb_pixel_valid[s][i][p]) begin
            if (kind == KILLER) begin
              sb_pixel_valid[s][i][p] = 1;
              sb_depth[s][i][p] = quad.depth[p];
              sb_owner[s][i][p] = record.accepted;
            end
          end else if (kind == OBSERVER) begin
            note("observer_over_owner");
          end else if (sb_depth[s][i][p] < quad.depth[p]) begin
            if (kill_enable[s]) begin
              coverage[p] = 0;
              pixels_killed[s]++;
              note("loss");
            end
          end else if (sb_depth[s][i][p] > quad.depth[p]) begin
            if (kind == KILLER) begin
              owner = sb_owner[s][i][p];
              sb_depth[s][i][p] = quad.depth[p];
              sb_owner[s][i][p] = record.accepted;
              if (kill_enable[s]) kill(s, owner, p, record.accepted);
            end
          end else begin
            note("equal_depth");
          end
        end
      end
      record.remaining[s] = coverage;
    endfunction

    // A release takes the kill path with the same checks and only clears the
    // owner's own bit, so the owner keeps its coverage.
    function void release_pixel(int s, int owner, int p, int releaser);
      int distance;
      distance = releaser - owner;
      if (distance < 1 || distance >= WINDOW) return;
      if (!in_flight.exists(owner)) begin
        fail($sformatf("cycle %0d: model lost the owner of a release (slice %0d)", cycle, s));
        return;
      end
      if (!in_flight[owner].released[s][p]) note("release");
      in_flight[owner].released[s][p] = 1;
    endfunction

    function void kill(int s, int owner, int p, int killer);
      int         distance;
      StampRecord victim;
      distance = killer - owner;
      if (distance == WINDOW) note("kill_own_slot_skipped");
      if (distance == WINDOW + 1) note("kill_left_skipped");
      if (distance < 1 || distance >= WINDOW) return;
      if (!in_flight.exists(owner)) begin
        fail($sformatf("cycle %0d: model lost the owner of a kill (slice %0d)", cycle, s));
        return;
      end
      victim = in_flight[owner];
      if (victim.released[s][p]) begin
        note("kill_after_release");
      end else if (victim.remaining[s][p]) begin
        victim.remaining[s][p] = 0;
        pixels_killed[s]++;
        note("kill");
        if (distance == WINDOW - 1) note("kill_exit_127");
        if (distance == WINDOW - 2) note("kill_126");
      end
    endfunction
  endclass

  // DEPTH BUFFER
  function automatic logic [31:0] blend_colour(logic [31:0] colour, logic [31:0] handle);
    return {colour[26:0], colour[31:27]} ^ (handle * 32'h9e37_79b1);
  endfunction

  function automatic bit discarded(logic [31:0] handle, int p);
    logic [31:0] hash;
    hash = handle * 32'h85eb_ca6b;
    return hash[p*4+3 +: 2] == 2'b00;
  endfunction

  function automatic bit depth_passes(depth_function_e depth_function, logic [23:0] depth, logic [23:0] stored);
    case (depth_function)
      GREATER:  return depth > stored;
      GEQUAL:   return depth >= stored;
      EQUAL:    return depth == stored;
      NOTEQUAL: return depth != stored;
      default:  return 1;
    endcase
  endfunction

  class DepthBuffer;
    pixel_t pixels [int];

    function pixel_t read(int key);
      pixel_t blank;
      if (pixels.exists(key)) return pixels[key];
      blank.depth = FAR;
      blank.colour = '0;
      blank.stencil = '0;
      return blank;
    endfunction

    function void clear();
      pixels.delete();
    endfunction

    function DepthBuffer copy();
      DepthBuffer duplicate;
      duplicate = new();
      duplicate.pixels = pixels;
      return duplicate;
    endfunction

    function void render(logic [9:0] x, logic [9:0] y, int q, quad_t quad, draw_state_t state);
      int     key;
      bit     pass;
      pixel_t pixel;
      for (int p = 0; p < 4; p++) begin
        if (quad.coverage[p] && !(quad.discard && discarded(quad.handle, p))) begin
          key = pixel_key(int'(x) * 4 + 2 * (q % 2) + (p % 2), int'(y) * 4 + 2 * (q / 2) + (p / 2));
          pixel = read(key);
          if (state.stencil.test && pixel.stencil[7:0] == state.stencil.reference_value) begin
            pixel.stencil = stencil_result(state.stencil.fail_op, pixel.stencil, state.stencil.reference_value);
            pixels[key] = pixel;
            continue;
          end
          if (state.ztest) pass = state.less_equal ? quad.depth[p] <= pixel.depth : quad.depth[p] < pixel.depth;
          else pass = depth_passes(state.depth_function, quad.depth[p], pixel.depth);
          if (pass) begin
            if (state.zwrite) pixel.depth = quad.depth[p];
            pixel.colour = quad.blend ? blend_colour(pixel.colour, quad.handle) : quad.handle;
            pixel.stencil = stencil_result(state.stencil.pass_op, pixel.stencil, state.stencil.reference_value);
          end else begin
            pixel.stencil = stencil_result(state.stencil.zfail_op, pixel.stencil, state.stencil.reference_value);
          end
          pixels[key] = pixel;
        end
      end
    endfunction

    function logic [23:0] tile_zfar(int tile_x, int tile_y);
      logic [23:0] farthest;
      pixel_t      pixel;
      farthest = '0;
      for (int dy = 0; dy < 16; dy++) begin
        for (int dx = 0; dx < 16; dx++) begin
          pixel = read(pixel_key(tile_x * 16 + dx, tile_y * 16 + dy));
          if (pixel.depth > farthest) farthest = pixel.depth;
        end
      end
      return farthest;
    endfunction
  endclass

  // Renders every accepted stamp, and separately every dispatched quad as the
  // late-depth unit would, and compares the two at each clear and at the end.
  class DepthOracle;
    DepthBuffer  rendered;
    DepthBuffer  dispatched;
    DepthBuffer  frames [$];
    draw_state_t state_of [logic [31:0]];
    logic [5:0]  epoch;
    int          compared;
    int          pixels_compared;

    function new();
      rendered = new();
      dispatched = new();
      epoch = '0;
      compared = 0;
      pixels_compared = 0;
    endfunction

    function void reset();
      rendered.clear();
      dispatched.clear();
      frames.delete();
      epoch = '0;
    endfunction

    function void accept(StampRecord record);
      draw_state_t state;
      state.ztest = record.stamp.ztest;
      state.zwrite = record.stamp.zwrite;
      state.less_equal = record.less_equal;
      state.depth_function = record.depth_function;
      state.stencil = record.stencil;
      state.accepted = record.accepted;
      state.accept_cycle = record.accept_cycle;
      if (record.stamp.clear) begin
        frames.push_back(rendered.copy());
        rendered.clear();
      end
      for (int q = 0; q < 4; q++) begin
        state_of[record.stamp.quad[q].handle] = state;
        rendered.render(record.stamp.x, record.stamp.y, q, record.stamp.quad[q], state);
      end
    endfunction

    function void next_frame(string where);
      if (frames.size() == 0) begin
        fail($sformatf("%s: epoch %0d arrived with no clear left to match", where, epoch + 6'd1));
        return;
      end
      compare(frames.pop_front(), dispatched, where);
      dispatched.clear();
      epoch = epoch + 1;
    endfunction

    function void receive(int cycle, logic [3:0] valid, lane_t lanes [4]);
      int first;
      first = -1;
      for (int l = 0; l < 4; l++) begin
        if (valid[l] && first < 0) first = l;
      end
      if (first < 0) return;
      while (lanes[first].epoch != epoch && errors == 0) begin
        next_frame($sformatf("cycle %0d clear", cycle));
      end
      for (int l = 0; l < 4; l++) begin
        if (valid[l]) begin
          if (!state_of.exists(lanes[l].quad.handle)) begin
            fail($sformatf("cycle %0d lane %0d: unknown handle %08h", cycle, l, lanes[l].quad.handle));
          end else begin
            dispatched.render(lanes[l].x, lanes[l].y, l, lanes[l].quad, state_of[lanes[l].quad.handle]);
          end
        end
      end
    endfunction

    function void finish();
      while (frames.size() > 0 && errors == 0) next_frame("final clear");
      compare(rendered, dispatched, "end of run");
    endfunction

    function void compare(DepthBuffer expected, DepthBuffer actual, string where);
      int     key;
      int     shown;
      pixel_t want;
      pixel_t got;
      shown = 0;
      compared++;
      if (expected.pixels.first(key) != 0) begin
        do begin
          want = expected.read(key);
          got = actual.read(key);
          pixels_compared++;
          if (want != got) begin
            shown++;
            if (shown <= 4) begin
              fail($sformatf("%s: pixel (%0d,%0d) depth %06h colour %08h stencil %0d, all stamps give %06h %08h %0d",
                             where, key & 4095, key >> 12, got.depth, got.colour, got.stencil, want.depth,
                             want.colour, want.stencil));
            end
          end
        end while (expected.pixels.next(key) != 0);
      end
      if (actual.pixels.first(key) != 0) begin
        do begin
          if (!expected.pixels.exists(key)) begin
            want = expected.read(key);
            got = actual.read(key);
            if (want != got) begin
              shown++;
              if (shown <= 4) begin
                fail($sformatf("%s: pixel (%0d,%0d) drawn by dispatched quads only (depth %06h colour %08h)",
                               where, key & 4095, key >> 12, got.depth, got.colour));
              end
            end
          end
        end while (actual.pixels.next(key) != 0);
      end
    endfunction
  endclass

  // RECEIVER
  class LaneBuffers;
    int free_at [$];                         // cycles from which a freed buffer may be returned
    int granted;                             // credits returned and not yet used
    int hold_until;
    int release_at;                          // cycle of one return despite the hold
    int last_return;
  endclass

  class Receiver;
    Rng          rng;
    LaneBuffers  lane [4];
    int          delay_low;
    int          delay_high;
    int          long_percent;
    int          long_high;
    bit          noise;                      // pulse credit_return while returns are ignored
    int          capacity;                   // buffers of each lane, taken at each reset
    int          first_return;               // edges from h to the first return
    int          spacing;                    // least cycles between returns on a lane
    logic [3:0]  coverage_of [logic [31:0]];
    int          received;
    int          noise_pulses;

    function new(Rng source);
      rng = source;
      for (int l = 0; l < 4; l++) begin
        lane[l] = new();
        lane[l].granted = 0;
        lane[l].hold_until = 0;
        lane[l].release_at = -1;
        lane[l].last_return = 0;
      end
      spacing = 0;
      delay_low = 0;
      delay_high = 0;
      long_percent = 0;
      long_high = 0;
      noise = 0;
      capacity = CAPACITY;
      first_return = 4;
      received = 0;
      noise_pulses = 0;
    endfunction

    function int occupancy(int l);
      return capacity - lane[l].granted;
    endfunction

    function logic [3:0] drive(int cycle, logic [7:0] reset_history);
      logic [3:0] pulse;
      bit         ignored;
      pulse = '0;
      ignored = reset_history[3] | reset_history[4];
      if (reset_history[0]) begin
        for (int l = 0; l < 4; l++) begin
          lane[l].free_at.delete();
          lane[l].granted = 0;
          lane[l].hold_until = 0;
        end
      end else if (reset_history[1]) begin
        for (int l = 0; l < 4; l++) begin
          for (int k = 0; k < capacity; k++) lane[l].free_at.push_back(cycle + first_return);
        end
      end
      for (int l = 0; l < 4; l++) begin
        if (!reset_history[0] && (cycle >= lane[l].hold_until || cycle == lane[l].release_at)
            && lane[l].free_at.size() > 0
            && lane[l].free_at[0] <= cycle && cycle >= lane[l].last_return + spacing) begin
          void'(lane[l].free_at.pop_front());
          lane[l].last_return = cycle;
          lane[l].granted++;
          pulse[l] = 1;
        end else if (noise && ignored && rng.chance(60)) begin
          pulse[l] = 1;
          noise_pulses++;
        end
      end
      return pulse;
    endfunction

    // Quads sampled up to edge r+4 were loaded before the reset reached the
    // lane register, and are dropped because the receiver is in reset too.
    function void receive(int cycle, int l, lane_t quad, logic [7:0] reset_history);
      int delay;
      int free;
      if (reset_history[0]) return;
      received++;
      if (lane[l].granted == 0) begin
        fail($sformatf("cycle %0d lane %0d: transfer without credit (receiver holds %0d of %0d buffers)",
                       cycle, l, occupancy(l), capacity));
      end else begin
        lane[l].granted--;
      end
      if (coverage_of.exists(quad.quad.handle)) begin
        fail($sformatf("cycle %0d lane %0d: second transfer of %s", cycle, l, lane_text(quad)));
      end
      coverage_of[quad.quad.handle] = quad.quad.coverage;
      delay = rng.range(delay_low, delay_high);
      if (long_percent > 0 && rng.chance(long_percent)) delay = rng.range(delay_high, long_high);
      free = cycle + 1 + delay;
      if (lane[l].free_at.size() > 0 && lane[l].free_at[lane[l].free_at.size() - 1] > free) begin
        free = lane[l].free_at[lane[l].free_at.size() - 1];
      end
      lane[l].free_at.push_back(free);
    endfunction
  endclass

  // STIMULUS
  class Generator;
    Rng          rng;
    int          seq;
    StampRecord  items [$];

    bit          random_on;
    int          offer_percent;
    int          weight [KINDS];
    int          region_x;
    int          region_y;
    int          region_width;
    int          region_height;
    int          scan_percent;
    int          hot_percent;
    int          hot_x [$];
    int          hot_y [$];
    int          scan_next;
    int          layer_depth;
    int          layer_step;                 // depth added per pass, random when zero
    int          full_percent;
    int          depth_low;
    int          depth_high;
    int          depth_spread;
    int          quad_blend_percent;
    int          quad_discard_percent;
    bit          clear_ztest;
    logic [3:0]  lane_mask;
    logic [3:0]  lane_full;
    int          clear_cycles [$];

    function new(Rng source);
      rng = source;
      seq = 0;
      random_on = 0;
      offer_percent = 100;
      for (int k = 0; k < KINDS; k++) weight[k] = 0;
      weight[KIND_KILLER] = 1;
      region_x = 40;
      region_y = 24;
      region_width = 16;
      region_height = 16;
      scan_percent = 0;
      hot_percent = 0;
      scan_next = 0;
      layer_depth = 24'h40_0000;
      layer_step = 0;
      full_percent = 70;
      depth_low = 24'h10_0000;
      depth_high = 24'he0_0000;
      depth_spread = 24'h01_0000;
      quad_blend_percent = 0;
      quad_discard_percent = 0;
      clear_ztest = 1;
      lane_mask = 4'hf;
      lane_full = 4'h0;
    endfunction

    function logic [31:0] handle_of(int number, int q);
      return (32'(number) * 32'd4 + 32'(q)) * 32'h2c1b_3c6d;
    endfunction

    // DIRECTED STAMPS
    function StampRecord stamp(int x, int y, stamp_kind_e kind, logic [23:0] depth, logic [3:0] coverage = 4'hf);
      StampRecord record;
      record = new();
      seq++;
      record.seq = seq;
      record.stamp.x = 10'(x);
      record.stamp.y = 10'(y);
      record.less_equal = rng.chance(50);
      case (kind)
        KIND_KILLER:   begin record.stamp.ztest = 1; record.stamp.zwrite = 1; end
        KIND_BLEND:    begin record.stamp.ztest = 1; record.stamp.zwrite = 1; end
        KIND_DISCARD:  begin record.stamp.ztest = 1; record.stamp.zwrite = 1; end
        KIND_NOWRITE:  begin record.stamp.ztest = 1; end
        KIND_UNTESTED: begin
          if (rng.chance(30)) record.stencil = drawn_stencil(seq, 0);
          record.depth_function = drawn_function(seq);
        end
        KIND_ZFAIL:    begin record.stamp.ztest = 1; record.stencil = drawn_stencil(seq, 1); record.stamp.zwrite = rng.chance(50); end
        KIND_POISON:   begin record.stamp.zwrite = 1; end
        KIND_CLEAR:    begin record.stamp.clear = 1; record.stamp.ztest = 1; record.stamp.zwrite = 1; end
        default: ;
      endcase
      for (int q = 0; q < 4; q++) begin
        record.stamp.quad[q].coverage = coverage;
        record.stamp.quad[q].handle = handle_of(seq, q);
        record.stamp.quad[q].blend = kind == KIND_BLEND;
        record.stamp.quad[q].discard = kind == KIND_DISCARD;
        for (int p = 0; p < 4; p++) record.stamp.quad[q].depth[p] = depth;
      end
      record.stamp.zfail_effects = stencil_on(record.stencil);
      return record;
    endfunction

    function void set_stencil(StampRecord record, stencil_t stencil);
      record.stencil = stencil;
      record.stamp.zfail_effects = stencil_on(stencil);
    endfunction

    // Stencil state of a draw, from a hash of its number so that the random
    // stream is left as it was. Zfail stamps always count depth failures.
    function stencil_t drawn_stencil(int number, bit count_zfail);
      stencil_t    stencil;
      logic [31:0] hash;
      hash = 32'(number) * 32'h85eb_ca6b;
      hash = hash ^ (hash >> 13);
      stencil.test = hash[20];
      stencil.reference_value = {6'd0, hash[22:21]};
      stencil.fail_op = stencil_op_e'(hash[24:23]);
      stencil.pass_op = stencil_op_e'(hash[26:25]);
      stencil.zfail_op = count_zfail ? INCREMENT : stencil_op_e'(hash[28:27]);
      if (!stencil_on(stencil)) stencil.test = 1;
      return stencil;
    endfunction

    // Depth test of a draw without ztest, hashed like its stencil state.
    function depth_function_e drawn_function(int number);
      logic [31:0] hash;
      hash = 32'(number) * 32'h9e37_79b1;
      hash = hash ^ (hash >> 16);
      return depth_function_e'(3'(hash[30:28] % 3'd5));
    endfunction

    function void push(StampRecord record);
      items.push_back(record);
    endfunction

    function void bubbles(int count);
      StampRecord record;
      for (int k = 0; k < count; k++) begin
        record = new();
        record.bubble = 1;
        items.push_back(record);
      end
    endfunction

    // Stamps that touch no scoreboard entry and no depth of the cases around them.
    function void filler(int count);
      StampRecord record;
      for (int k = 0; k < count; k++) begin
        if (rng.chance(40)) begin
          bubbles(1);
        end else begin
          record = stamp(800 + rng.below(64), 900 + rng.below(8), KIND_UNTESTED, 24'(rng.below(24'hff_0000)),
                         4'(rng.range(1, 15)));
          items.push_back(record);
        end
      end
    endfunction

    function void attach(StampRecord record, int offset, tile_update_t update);
      record.updates.push_back(update);
      record.update_offsets.push_back(offset);
    endfunction

    // RANDOM STAMPS
    function stamp_kind_e pick_kind();
      int total;
      int roll;
      total = 0;
      for (int k = 0; k < KINDS; k++) total += weight[k];
      roll = rng.below(total);
      for (int k = 0; k < KINDS; k++) begin
        if (roll < weight[k]) return stamp_kind_e'(k);
        roll -= weight[k];
      end
      return KIND_KILLER;
    endfunction

    function StampRecord random_stamp(int cycle);
      stamp_kind_e kind;
      StampRecord  record;
      int          roll;
      int          x;
      int          y;
      int          base;
      bit          scanned;

      kind = pick_kind();
      while (clear_cycles.size() > 0 && clear_cycles[0] + R_MAX + 16 < cycle) void'(clear_cycles.pop_front());
      if (kind == KIND_CLEAR && clear_cycles.size() >= CLEARS_MAX) kind = KIND_KILLER;
      if (kind == KIND_CLEAR) clear_cycles.push_back(cycle);

      roll = rng.below(100);
      scanned = 0;
      if (roll < hot_percent && hot_x.size() > 0) begin
        roll = rng.below(hot_x.size());
        x = hot_x[roll];
        y = hot_y[roll];
      end else if (roll < hot_percent + scan_percent) begin
        x = region_x + scan_next % region_width;
        y = region_y + (scan_next / region_width) % region_height;
        scan_next++;
        if (scan_next % (region_width * region_height) == 0) begin
          if (layer_step == 0) layer_depth = rng.range(depth_low, depth_high);
          else layer_depth = layer_depth + layer_step > depth_high ? depth_low : layer_depth + layer_step;
        end
        scanned = 1;
      end else begin
        x = region_x + rng.below(region_width);
        y = region_y + rng.below(region_height);
      end

      base = scanned ? layer_depth : rng.range(depth_low, depth_high);
      record = stamp(x, y, kind, 24'(base));
      if (kind == KIND_CLEAR && !clear_ztest) begin
        record.stamp.ztest = 0;
        record.stamp.zwrite = 0;
      end
      if (kind == KIND_BLEND) record.stamp.zwrite = rng.chance(50);
      for (int q = 0; q < 4; q++) begin
        if (!lane_mask[q]) record.stamp.quad[q].coverage = '0;
        else if (lane_full[q] || scanned || rng.chance(full_percent)) record.stamp.quad[q].coverage = 4'hf;
        else record.stamp.quad[q].coverage = 4'(rng.below(16));
        for (int p = 0; p < 4; p++) begin
          record.stamp.quad[q].depth[p] = 24'(base + rng.below(depth_spread + 1));
          if (record.stamp.quad[q].depth[p] == FAR) record.stamp.quad[q].depth[p] = FAR - 1;
        end
        if (kind == KIND_KILLER) begin
          record.stamp.quad[q].blend = rng.chance(quad_blend_percent);
          record.stamp.quad[q].discard = rng.chance(quad_discard_percent);
        end
      end
      return record;
    endfunction
  endclass

  // REGISTER RING
  class RingAgent;
    HsrModel     model;
    Rng          rng;
    int          cycle;
    logic [7:0]  reset_history;
    bit          checking;
    int          reset_left;
    int          reset_end;
    ring_byte_t  outbox [$];
    ring_byte_t  expected [int];
    string       expected_from [int];        // packet of each expected byte
    int          position;
    logic [1:0]  op;
    logic [2:0]  node;
    logic [2:0]  register;
    bit          serving;
    logic [31:0] response;
    bit          response_care;
    logic [31:0] write_data;
    bit          enable [6];
    int          bytes_checked;
    int          packets;

    // reads of counters that are counting
    bit          logging;
    logic [31:0] counter_log [int];          // model value by step * 64 + node * 8 + register
    logic [7:0]  counting_header [int];      // by header step
    logic [31:0] counting_value [int];       // response, by header step
    logic [31:0] last_bytes;

    function new(HsrModel source, Rng random);
      model = source;
      rng = random;
      cycle = 0;
      reset_history = '0;
      checking = 0;
      reset_left = 0;
      reset_end = -1;
      position = 0;
      serving = 0;
      bytes_checked = 0;
      packets = 0;
      logging = 0;
      last_bytes = '0;
      for (int k = 0; k < 6; k++) enable[k] = 1;
    endfunction

    // PACKETS
    function void send(logic [7:0] header, logic [31:0] data, int length = 5, bit counting = 0);
      ring_byte_t entry;
      entry.valid = 1;
      entry.care = 1;
      entry.counting = counting;
      entry.data = header;
      outbox.push_back(entry);
      entry.counting = 0;
      for (int k = 0; k < length - 1; k++) begin
        entry.data = data[8*k +: 8];
        outbox.push_back(entry);
      end
    endfunction

    function void read(int node_number, int register_number);
      send({2'd0, 3'(node_number), 3'(register_number)}, rng.next());
    endfunction

    // The response is checked against the counter's values around the header,
    // since any of them may be returned (logging must be on).
    function void read_counting(int node_number, int register_number);
      send({2'd0, 3'(node_number), 3'(register_number)}, rng.next(), 5, 1);
    endfunction

    function void write(int node_number, int register_number, logic [31:0] data);
      send({2'd1, 3'(node_number), 3'(register_number)}, data);
    endfunction

    function void gap(int count);
      ring_byte_t entry;
      entry = '0;
      for (int k = 0; k < count; k++) outbox.push_back(entry);
    endfunction

    function bit idle();
      return outbox.size() == 0 && expected.size() == 0;
    endfunction

    // REGISTERS
    function logic [31:0] value_of(int number, int index, output bit care);
      care = 1;
      case (number)
        0: case (index)
             1: return model.stamps_accepted[31:0];
             2: return model.quads_sent[31:0];
             default: return '0;
           endcase
        1: begin
             case (index)
               0: return {31'd0, enable[1]};
               1: return model.quads_culled[31:0];
               2: return model.quads_missed[31:0];
               3: return model.quads_conflicted[31:0];
               default: return '0;
             endcase
           end
        2, 3, 4, 5: case (index)
             0: return {31'd0, enable[number]};
             1: return model.pixels_killed[number-2][31:0];
             2: return model.quads_dropped[number-2][31:0];
             default: return '0;
           endcase
        default: return '0;
      endcase
    endfunction

    function void write_register(int number, int index, logic [31:0] data);
      if (index != 0 || number < 1 || number > 5) return;
      enable[number] = data[0];
      if (number == 1) model.cull_enable = data[0];
      else model.kill_enable[number-2] = data[0];
    endfunction

    // A header sampled at ring_in at step t reaches node k at t+1+k. Until the
    // first snapshot round after a ring reset has loaded, at q+7, the node
    // reads every counter as 0.
    function bit before_snapshot(int number);
      return reset_end >= 0 && cycle + 1 + number <= reset_end + 7;
    endfunction

    // What every node does to the stream, seen from the input.
    function ring_byte_t transform(logic [7:0] data, bit counting);
      ring_byte_t result;
      result.valid = 1;
      result.care = 1;
      result.counting = 0;
      result.data = data;
      if (position == 0) begin
        op = data[7:6];
        node = data[5:3];
        register = data[2:0];
        serving = (op == 2'd0 || op == 2'd1) && node <= 3'd5;
        if (serving) result.data[7] = 1'b1;
        if (serving && op == 2'd0) response = value_of(int'(node), int'(register), response_care);
        if (serving && op == 2'd0 && register != 3'd0 && before_snapshot(int'(node))) begin
          response = '0;
          response_care = 1;
          counting = 0;
          model.note("read_before_snapshot");
        end
        if (serving && op == 2'd0 && counting) begin
          response_care = 0;
          counting_header[cycle] = data;
        end
        position = 1;
        packets++;
      end else begin
        if (serving && op == 2'd0) begin
          result.data = response[8*(position-1) +: 8];
          result.care = response_care;
        end
        if (serving && op == 2'd1) write_data[8*(position-1) +: 8] = data;
        position++;
        if (position == 5) begin
          if (serving && op == 2'd1) write_register(int'(node), int'(register), write_data);
          position = 0;
        end
      end
      return result;
    endfunction

    function int log_key(int step_number, int number, int index);
      return step_number * 64 + number * 8 + index;
    endfunction

    // The node takes its value at most 16 steps before the header reaches
    // it, and the model counts each event a few clk cycles before the design,
    // so the window opens one step earlier still.
    function void check_counting(int header_step, logic [31:0] value);
      int          number;
      int          index;
      int          first;
      logic [31:0] low;
      logic [31:0] high;
      number = int'(counting_header[header_step][5:3]);
      index = int'(counting_header[header_step][2:0]);
      first = header_step - 17;
      while (!counter_log.exists(log_key(first, number, index)) && first < header_step) first++;
      if (!counter_log.exists(log_key(first, number, index))) begin
        fail($sformatf("ring cycle %0d: counting read of node %0d register %0d sent without logging", cycle,
                       number, index));
        return;
      end
      low = counter_log[log_key(first, number, index)];
      high = counter_log[log_key(header_step + 8, number, index)];
      counting_value[header_step] = value;
      if (value < low || value > high) begin
        fail($sformatf("ring cycle %0d: node %0d register %0d read %0d while counting from %0d to %0d", cycle,
                       number, index, value, low, high));
      end
    endfunction

    function void step(bit out_valid, logic [7:0] out_data, output bit rst_n, output bit in_valid,
                       output logic [7:0] in_data);
      ring_byte_t entry;
      ring_byte_t want;
      bit         counting;
      bit         unused_care;
      cycle++;
      rst_n = 1;
      if (reset_left > 0) begin
        rst_n = 0;
        reset_left--;
      end
      reset_history = {reset_history[6:0], ~rst_n};
      if (!reset_history[0] && reset_history[1]) reset_end = cycle;

      // OUTPUT CHECK
      if (checking) begin
        if (expected.exists(cycle)) begin
          want = expected[cycle];
          expected.delete(cycle);
          bytes_checked++;
          if (!out_valid || (want.care && out_data != want.data)) begin
            fail($sformatf("ring cycle %0d: ring_out %0b %02h, expected %02h (%s)", cycle, out_valid, out_data,
                           want.data, expected_from[cycle]));
          end
          expected_from.delete(cycle);
        end else if (out_valid) begin
          fail($sformatf("ring cycle %0d: unexpected ring_out byte %02h", cycle, out_data));
        end
        last_bytes = {out_data, last_bytes[31:8]};
        if (counting_header.exists(cycle - 12)) check_counting(cycle - 12, last_bytes);
      end

      // COUNTER LOG
      if (logging) begin
        for (int number = 0; number < 6; number++) begin
          for (int index = 1; index < 4; index++) begin
            counter_log[log_key(cycle, number, index)] = value_of(number, index, unused_care);
          end
        end
      end

      // INPUT
      in_valid = 0;
      in_data = 8'(rng.next());
      counting = 0;
      if (reset_history[4:0] == 0 && outbox.size() > 0) begin
        entry = outbox.pop_front();
        in_valid = entry.valid;
        counting = entry.counting;
        if (entry.valid) in_data = entry.data;
      end
      if (in_valid) begin
        expected[cycle + 8] = transform(in_data, counting);
        expected_from[cycle + 8] = $sformatf("op %0d node %0d register %0d byte %0d", op, node, register,
                                             position == 0 ? 4 : position - 1);
      end
      else position = 0;

      // RESET
      if (reset_history[4]) begin
        expected.delete();
        expected_from.delete();
        counting_header.delete();
        position = 0;
        for (int k = 0; k < 6; k++) enable[k] = 1;
        model.cull_enable = 1;
        for (int s = 0; s < 4; s++) model.kill_enable[s] = 1;
        checking = 1;
      end
    endfunction
  endclass

  // BENCH
  class Env;
    Rng          rng;
    HsrModel     model;
    DepthOracle  oracle;
    Receiver     receiver;
    Generator    generator;
    RingAgent    ring;

    int          cycle;
    logic [7:0]  reset_history;
    int          reset_left;
    int          reset_start;
    int          reset_end;
    StampRecord  offer;
    tile_update_t update_at [int];
    int          update_percent;
    int          stale_percent;
    int          recent_tiles [$];
    bit          garbage;

    int          window_start;
    int          window_end;
    int          window_accepted;
    int          latency_max;
    int          updates_sent;
    int          stale_sent;

    function new(int seed);
      rng = new(seed);
      model = new();
      oracle = new();
      receiver = new(rng);
      generator = new(rng);
      ring = new(model, rng);
      cycle = 0;
      reset_history = '0;
      reset_left = 0;
      reset_start = -1;
      reset_end = -1;
      offer = null;
      update_percent = 0;
      stale_percent = 0;
      garbage = 1;
      window_start = -1;
      window_end = -1;
      window_accepted = 0;
      latency_max = 0;
      updates_sent = 0;
      stale_sent = 0;
    endfunction

    function bit quiet();
      return offer == null && generator.items.size() == 0 && !generator.random_on && !model.busy();
    endfunction

    function int earliest_update();
      int key;
      if (update_at.first(key) != 0) return key;
      return -1;
    endfunction

    function logic [STAMP_BITS-1:0] noise_stamp();
      logic [STAMP_BITS-1:0] value;
      for (int k = 0; k < STAMP_BITS; k += 32) value[k +: 32] = rng.next();
      return value;
    endfunction

    function void schedule(StampRecord record, int base);
      for (int k = 0; k < record.updates.size(); k++) begin
        if (update_at.exists(base + record.update_offsets[k])) begin
          fail($sformatf("test sequence drives two tile updates at cycle %0d", base + record.update_offsets[k]));
        end
        update_at[base + record.update_offsets[k]] = record.updates[k];
      end
    endfunction

    function bit truthful_update(output tile_update_t update);
      int key;
      update = '0;
      if (recent_tiles.size() == 0) return 0;
      key = recent_tiles[rng.below(recent_tiles.size())];
      update.tile_x = 8'(key & 255);
      update.tile_y = 8'(key >> 8);
      update.zfar = oracle.dispatched.tile_zfar(key & 255, key >> 8);
      update.epoch = oracle.epoch;
      return 1;
    endfunction

    // An update that would be wrong if written, with an epoch that cannot match in time.
    function tile_update_t stale_update();
      tile_update_t update;
      update.tile_x = 8'(generator.region_x / 4 + rng.below(generator.region_width / 4 + 1));
      update.tile_y = 8'(generator.region_y / 4 + rng.below(generator.region_height / 4 + 1));
      update.zfar = 24'(rng.below(24'h10_0000));
      update.epoch = model.epoch + 6'd32;
      return update;
    endfunction

    function void note_tile(lane_t lane);
      int key;
      key = (int'(lane.y[9:2]) << 8) | int'(lane.x[9:2]);
      if (recent_tiles.size() > 0 && recent_tiles[recent_tiles.size() - 1] == key) return;
      recent_tiles.push_back(key);
      if (recent_tiles.size() > 24) void'(recent_tiles.pop_front());
    endfunction

    // CLK EDGE, called in the half cycle before it
    function void clk_step(input bit ready, input logic [3:0] disp_valid, input logic [4*LANE_BITS-1:0] disp_quad,
                           output bit rst_n, output bit stamp_valid, output logic [STAMP_BITS-1:0] stamp_data,
                           output logic [3:0] credit_return, output bit update_valid,
                           output logic [TU_BITS-1:0] update_data);
      StampRecord   accepted;
      StampRecord   item;
      tile_update_t update;
      lane_t        lanes [4];
      draw_state_t  state;
      int           taken;

      cycle++;

      // CORE RESET
      rst_n = 1;
      if (reset_left > 0) begin
        rst_n = 0;
        reset_left--;
      end
      reset_history = {reset_history[6:0], ~rst_n};
      if (reset_history[0] && !reset_history[1]) reset_start = cycle;
      if (!reset_history[0] && reset_history[1]) reset_end = cycle;

      // STAMP PORT
      if (offer == null) begin
        if (generator.items.size() > 0) begin
          if (generator.items[0].bubble) begin
            if (ready) begin
              item = generator.items.pop_front();
              schedule(item, cycle);
            end
          end else begin
            offer = generator.items.pop_front();
          end
        end else if (generator.random_on && rng.chance(generator.offer_percent)) begin
          offer = generator.random_stamp(cycle);
        end
      end
      stamp_valid = offer != null;
      stamp_data = offer != null ? offer.stamp : (garbage ? noise_stamp() : '0);
      if (ready && offer != null) schedule(offer, cycle);

      // CREDITS
      credit_return = receiver.drive(cycle, reset_history);

      // TILE UPDATES
      update_valid = 0;
      update = garbage ? tile_update_t'({rng.next(), rng.next()}) : '0;
      if (update_at.exists(cycle)) begin
        update_valid = 1;
        update = update_at[cycle];
        update_at.delete(cycle);
      end else if (update_percent > 0 && rng.chance(update_percent)) begin
        update_valid = truthful_update(update);
        if (update_valid) updates_sent++;
      end else if (stale_percent > 0 && rng.chance(stale_percent)) begin
        update_valid = 1;
        update = stale_update();
        stale_sent++;
      end
      update_data = update;

      // OUTPUTS, LATENCY AND MODEL
      for (int l = 0; l < 4; l++) lanes[l] = disp_quad[l*LANE_BITS +: LANE_BITS];
      if (model.checking) begin
        for (int l = 0; l < 4; l++) begin
          if (disp_valid[l]) begin
            if (!oracle.state_of.exists(lanes[l].quad.handle)) begin
              fail($sformatf("cycle %0d lane %0d: quad with unknown handle %08h", cycle, l, lanes[l].quad.handle));
            end else begin
              state = oracle.state_of[lanes[l].quad.handle];
              taken = model.advances - state.accepted + 1;
              if (taken != LATENCY) begin
                fail($sformatf("cycle %0d lane %0d: quad left %0d advances after its stamp, not %0d",
                               cycle, l, taken, LATENCY));
              end
              if (state.accept_cycle >= window_start && window_start >= 0
                  && (window_end < 0 || state.accept_cycle < window_end)) begin
                if (cycle - state.accept_cycle > latency_max) latency_max = cycle - state.accept_cycle;
              end
            end
          end
        end
      end

      accepted = (ready && offer != null) ? offer : null;
      model.step(rst_n, ready, accepted, credit_return, update_valid, update, disp_valid, lanes);

      if (model.checking) begin
        if (reset_history[4] && !reset_history[5] && disp_valid != 0) model.note("transfer_at_reset");
        for (int l = 0; l < 4; l++) begin
          if (disp_valid[l]) begin
            receiver.receive(cycle, l, lanes[l], reset_history);
            note_tile(lanes[l]);
          end
        end
        oracle.receive(cycle, disp_valid, lanes);
      end

      if (accepted != null) begin
        oracle.accept(accepted);
        if (cycle >= window_start && window_start >= 0 && (window_end < 0 || cycle < window_end)) window_accepted++;
        offer = null;
      end

      if (reset_history[4]) begin
        oracle.reset();
        recent_tiles.delete();
      end
    endfunction
  endclass

endpackage
