// ============================================================================
// occ_tb_pkg.sv  Reference model and helpers of the occ testbench
// ============================================================================

`timescale 1ns/1ps

package occ_tb_pkg;

  localparam int FAR = 32'h3FFF_FFFF;

  // Outcome masks, indexed by {hit, culled}
  localparam int OUTCOME_MISS    = 1;
  localparam int OUTCOME_VISIBLE = 4;
  localparam int OUTCOME_CULLED  = 8;

  // Register addresses
  localparam bit [7:0] REG_CONTROL  = 8'h00;
  localparam bit [7:0] REG_STATUS   = 8'h04;
  localparam bit [7:0] REG_BASE     = 8'h08;
  localparam bit [7:0] REG_MISS     = 8'h0C;
  localparam bit [7:0] REG_CULL     = 8'h10;
  localparam bit [7:0] REG_CONFLICT = 8'h14;
  localparam bit [7:0] REG_ID       = 8'h18;
  localparam bit [31:0] ID_VALUE    = 32'h0CC1_0001;

  typedef struct packed {
    logic [15:0] id;
    logic [15:0] depth;
    logic [13:0] ymax;
    logic [13:0] xmax;
    logic [13:0] ymin;
    logic [13:0] xmin;
  } cluster_t;

  typedef struct {
    bit valid_box;
    int level;
    int x0;
    int x1;
    int y0;
    int y1;
  } footprint_t;

  function automatic int maximum(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int minimum(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // Own generator, so that a run repeats exactly whatever the simulator seeds.
  longint unsigned random_state;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    longint unsigned x;
    x = random_state;
    x ^= x >> 12;
    x ^= x << 25;
    x ^= x >> 27;
    random_state = x;
    return 32'((x * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [255:0] random_bits256();
    logic [255:0] bits;
    for (int i = 0; i < 8; i++)
      bits[32*i +: 32] = random32();
    return bits;
  endfunction

  // --------------------------------------------------------------------------
  // Level select and footprint
  // --------------------------------------------------------------------------

  function automatic bit box_valid(cluster_t c);
    return c.xmin <= c.xmax && c.ymin <= c.ymax;
  endfunction

  function automatic int select_level(cluster_t c, int base, int texels);
    int fitting;
    fitting = 15;
    for (int level = 14; level >= 0; level--) begin
      if (((int'(c.xmax) >> level) - (int'(c.xmin) >> level)) < texels &&
          ((int'(c.ymax) >> level) - (int'(c.ymin) >> level)) < texels)
        fitting = level;
    end
    return maximum(base, fitting);
  endfunction

  function automatic footprint_t footprint_of(cluster_t c, int base, int texels);
    footprint_t f;
    f.valid_box = box_valid(c);
    f.level = select_level(c, base, texels);
    f.x0 = int'(c.xmin) >> f.level;
    f.x1 = int'(c.xmax) >> f.level;
    f.y0 = int'(c.ymin) >> f.level;
    f.y1 = int'(c.ymax) >> f.level;
    return f;
  endfunction

  function automatic bit [25:0] tile_address(int level, int tx, int ty);
    return {4'(level), 11'(ty), 11'(tx)};
  endfunction

  function automatic int slot_of(bit [25:0] address);
    return int'({address[14:11], address[3:0]});
  endfunction

  function automatic int texel_bank(int x, int y);
    return 4 * ((y >> 1) & 3) + ((x >> 1) & 3);
  endfunction

  function automatic int texel_offset(int x, int y);
    return 16 * (2 * (y & 1) + (x & 1));
  endfunction

  // --------------------------------------------------------------------------
  // Tile cache with version history
  // --------------------------------------------------------------------------

  // Every write to a slot makes a new version. A version takes effect at an
  // edge between its earliest and latest bounds, because fill beats reach the
  // memories a few edges after they are accepted and register commands cross
  // clocks. A cluster reads at one edge between its acceptance and its
  // verdict, so any version live in that interval may have been seen.
  class tile_cache;
    localparam int DEPTH = 1024;

    bit        tag_valid [256][DEPTH];
    bit        maybe     [256][DEPTH];
    bit [25:0] tag       [256][DEPTH];
    bit [63:0] quad      [256][DEPTH][16];
    int        earliest  [256][DEPTH];
    int        latest    [256][DEPTH];
    int        newest    [256];
    int        kept      [256];
    bit        lost      [256];

    bit        progress;
    bit        progress_uncertain;
    bit [25:0] progress_tile;
    int        progress_beat;
    int        overflows;

    function new();
      for (int s = 0; s < 256; s++) begin
        newest[s] = 0;
        kept[s] = 1;
        lost[s] = 0;
        tag_valid[s][0] = 0;
        maybe[s][0] = 0;
        tag[s][0] = '0;
        earliest[s][0] = -FAR;
        latest[s][0] = -FAR;
        for (int q = 0; q < 16; q++)
          quad[s][0][q] = '0;
      end
      progress = 0;
      progress_uncertain = 0;
      progress_tile = '0;
      progress_beat = 0;
      overflows = 0;
    endfunction

    function int push(int slot, int first, int last);
      int from;
      int to;
      from = newest[slot];
      to = (from + 1) % DEPTH;
      tag_valid[slot][to] = tag_valid[slot][from];
      maybe[slot][to] = maybe[slot][from];
      tag[slot][to] = tag[slot][from];
      for (int q = 0; q < 16; q++)
        quad[slot][to][q] = quad[slot][from][q];
      earliest[slot][to] = maximum(first, earliest[slot][from]);
      latest[slot][to] = maximum(last, latest[slot][from]);
      newest[slot] = to;
      if (kept[slot] == DEPTH)
        lost[slot] = 1;
      else
        kept[slot]++;
      return to;
    endfunction

    // Fill beat accepted at edge 'accepted'
    function void fill(bit [25:0] address, int beat, bit [255:0] data, int accepted);
      int slot;
      int v;
      slot = slot_of(address);
      v = push(slot, accepted + 2, accepted + 6);
      for (int j = 0; j < 4; j++)
        quad[slot][v][4*beat + j] = data[64*j +: 64];
      if (beat == 0) begin
        tag_valid[slot][v] = 0;
        maybe[slot][v] = 0;
        progress = 1;
        progress_uncertain = 0;
        progress_tile = address;
        progress_beat = 1;
      end else if (progress && address == progress_tile && beat == progress_beat) begin
        if (beat == 3) begin
          tag_valid[slot][v] = 1;
          maybe[slot][v] = progress_uncertain;
          tag[slot][v] = address;
          progress = 0;
          progress_uncertain = 0;
        end else begin
          progress_beat++;
        end
      end else begin
        tag_valid[slot][v] = 0;
        maybe[slot][v] = 0;
        progress = 0;
        progress_uncertain = 0;
      end
    endfunction

    // Sweep or reset, taking effect between edges first and last. A beat 0
    // accepted at the edge where the sweep starts may be taken before or
    // after it, so its tile may stay in progress ('boundary'); a tile it
    // completes is then valid or invalid.
    function void invalidate(int first, int last, bit boundary);
      int v;
      for (int s = 0; s < 256; s++) begin
        v = push(s, first, last);
        tag_valid[s][v] = 0;
        maybe[s][v] = 0;
      end
      progress_uncertain = boundary && progress;
      progress = progress_uncertain;
    endfunction

    function int covered_maximum(int slot, int v, footprint_t f, int tx, int ty);
      int top;
      int xa;
      int xb;
      int ya;
      int yb;
      int depth;
      top = 0;
      xa = maximum(f.x0, 8 * tx);
      xb = minimum(f.x1, 8 * tx + 7);
      ya = maximum(f.y0, 8 * ty);
      yb = minimum(f.y1, 8 * ty + 7);
      for (int y = ya; y <= yb; y++)
        for (int x = xa; x <= xb; x++) begin
          depth = int'(quad[slot][v][texel_bank(x, y)][texel_offset(x, y) +: 16]);
          top = maximum(top, depth);
        end
      return top;
    endfunction

    // Largest covered depth in the newest versions, ignoring tags
    function int current_maximum(cluster_t c, int base, int texels);
      footprint_t f;
      int top;
      int slot;
      f = footprint_of(c, base, texels);
      top = 0;
      for (int ty = f.y0 >> 3; ty <= f.y1 >> 3; ty++)
        for (int tx = f.x0 >> 3; tx <= f.x1 >> 3; tx++) begin
          slot = int'({4'(ty), 4'(tx)});
          top = maximum(top, covered_maximum(slot, newest[slot], f, tx, ty));
        end
      return top;
    endfunction

    // True when the newest version of every tile under the footprint is valid
    function bit resident_now(cluster_t c, int base, int texels);
      footprint_t f;
      int slot;
      bit all;
      f = footprint_of(c, base, texels);
      all = 1;
      for (int ty = f.y0 >> 3; ty <= f.y1 >> 3; ty++)
        for (int tx = f.x0 >> 3; tx <= f.x1 >> 3; tx++) begin
          slot = int'({4'(ty), 4'(tx)});
          if (!(tag_valid[slot][newest[slot]] && tag[slot][newest[slot]] == tile_address(f.level, tx, ty)))
            all = 0;
        end
      return all;
    endfunction

    // Outcomes possible for one setting of cull enable and base level
    function int outcomes_one(cluster_t c, bit cull, int base, int texels, int accepted, int seen);
      footprint_t f;
      bit any_miss;
      bit all_resident;
      bit all_below;
      bit any_not_below;
      bit tile_miss;
      bit tile_below;
      bit tile_not_below;
      bit [25:0] address;
      int slot;
      int v;
      int later;
      int top;
      int result;

      f = footprint_of(c, base, texels);
      if (!f.valid_box)
        return OUTCOME_MISS;

      any_miss = 0;
      all_resident = 1;
      all_below = 1;
      any_not_below = 0;
      for (int ty = f.y0 >> 3; ty <= f.y1 >> 3; ty++)
        for (int tx = f.x0 >> 3; tx <= f.x1 >> 3; tx++) begin
          address = tile_address(f.level, tx, ty);
          slot = slot_of(address);
          tile_miss = 0;
          tile_below = 0;
          tile_not_below = 0;
          later = FAR;
          for (int i = 0; i < kept[slot]; i++) begin
            if (later < accepted - 1)
              break;
            v = (newest[slot] - i + DEPTH) % DEPTH;
            if (earliest[slot][v] <= seen + 1) begin
              if (tag_valid[slot][v] && tag[slot][v] == address) begin
                if (maybe[slot][v])
                  tile_miss = 1;
                top = covered_maximum(slot, v, f, tx, ty);
                if (int'(c.depth) > top)
                  tile_below = 1;
                else
                  tile_not_below = 1;
              end else begin
                tile_miss = 1;
              end
            end
            later = latest[slot][v];
            if (i == kept[slot] - 1 && lost[slot] && later >= accepted - 1)
              overflows++;
          end
          any_miss |= tile_miss;
          all_resident &= tile_below | tile_not_below;
          all_below &= tile_below;
          any_not_below |= tile_not_below;
        end

      result = 0;
      if (any_miss)
        result |= OUTCOME_MISS;
      if (all_resident && (!cull || any_not_below))
        result |= OUTCOME_VISIBLE;
      if (all_resident && cull && all_below)
        result |= OUTCOME_CULLED;
      return result;
    endfunction

    // Versions live in a lookup window, for failure messages
    function string history(cluster_t c, int base, int texels, int accepted, int seen);
      footprint_t f;
      bit [25:0]  address;
      int         slot;
      int         v;
      string      text;
      f = footprint_of(c, base, texels);
      text = $sformatf("level %0d", f.level);
      for (int ty = f.y0 >> 3; ty <= f.y1 >> 3; ty++)
        for (int tx = f.x0 >> 3; tx <= f.x1 >> 3; tx++) begin
          address = tile_address(f.level, tx, ty);
          slot = slot_of(address);
          text = {text, $sformatf("; tile %h:", address)};
          for (int i = 0; i < kept[slot] && i < 12; i++) begin
            v = (newest[slot] - i + DEPTH) % DEPTH;
            if (earliest[slot][v] <= seen + 8)
              text = {text, $sformatf(" [%0d..%0d %s max %h]", earliest[slot][v], latest[slot][v],
                                      (tag_valid[slot][v] && tag[slot][v] == address) ? (maybe[slot][v] ? "maybe" : "valid") :
                                      (tag_valid[slot][v] ? "other" : "invalid"),
                                      covered_maximum(slot, v, f, tx, ty))};
            if (latest[slot][v] < accepted - 8)
              break;
          end
        end
      return text;
    endfunction

    // Union over the settings in 'options' (bit {cull, base[3:0]})
    function int outcomes(cluster_t c, bit [31:0] options, int texels, int accepted, int seen);
      int result;
      result = 0;
      for (int setting = 0; setting < 32; setting++)
        if (options[setting])
          result |= outcomes_one(c, setting[4], setting[3:0], texels, accepted, seen);
      return result;
    endfunction
  endclass

endpackage
