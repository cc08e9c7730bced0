// ===========================================================================
// refit_scene.sv : topology, vertex and triangle stream builder
// ===========================================================================
package refit_scene_pkg;

  import refit_model_pkg::*;

  // xorshift generator, so that both simulators draw the same scenes
  class scene_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0) state = 1;
      repeat (8) void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  typedef enum int {WANT_ANY, WANT_MISS, WANT_HIT} want_t;

  typedef enum int {PLACE_RANDOM, PLACE_FIRST_CHILD, PLACE_OTHER_OF_TWO, PLACE_FIXED} place_t;

  class refit_scene;

    refit_model  model;
    scene_random random;

    // node allocation
    int          entry_order [SLICE_COUNT][256];
    int          entries_used [SLICE_COUNT];
    int          parent_of [NODE_IDS];
    int          slot_of [NODE_IDS];
    bit          root_of [NODE_IDS];
    int          count_of [NODE_IDS];
    bit          used [NODE_IDS];

    // triangle stream
    int          gaps [$];
    int          leaves [$];
    int          gap_percent;

    // A hit must find its line filled. 96 lookups are 32 triangles, more than
    // the deepest miss queue allowed (24 entries) holds, so the fill of a miss
    // has landed before any lookup this far behind it, whatever the latency.
    int          reuse_distance;
    logic [31:0] vertex_base;
    int          special_percent;
    logic [31:0] cluster_bases [8];
    int          cluster_span;

    // per slice image of the vertex cache
    logic [31:0] line_index [SLICE_COUNT][CACHE_LINES];
    bit          line_valid [SLICE_COUNT][CACHE_LINES];
    int          line_miss_at [SLICE_COUNT][CACHE_LINES];
    int          slice_lookups [SLICE_COUNT];
    int          slice_misses [SLICE_COUNT];
    int          fresh_vertex [SLICE_COUNT];
    int          plan_lookups [SLICE_COUNT];
    int          plan_misses [SLICE_COUNT];

    function new(int unsigned seed, bit shuffle_entries);
      model           = new();
      random          = new(seed);
      reuse_distance  = 96;
      vertex_base     = 32'd0;
      special_percent = 0;
      gap_percent     = 0;
      cluster_span    = 8;
      foreach (cluster_bases[k]) cluster_bases[k] = spread_float();
      for (int s = 0; s < SLICE_COUNT; s++) begin
        entries_used[s] = 0;
        for (int e = 0; e < 256; e++) entry_order[s][e] = e;
        if (shuffle_entries) begin
          for (int e = 255; e > 0; e--) begin
            int pick = random.below(e + 1);
            int keep = entry_order[s][e];
            entry_order[s][e]    = entry_order[s][pick];
            entry_order[s][pick] = keep;
          end
        end
        fresh_vertex[s] = 0;
        plan_lookups[s] = 0;
        plan_misses[s]  = 0;
      end
      foreach (used[i]) begin
        used[i]      = 1'b0;
        parent_of[i] = 0;
        slot_of[i]   = 0;
        root_of[i]   = 1'b0;
        count_of[i]  = 0;
      end
      clear_cache_image();
    endfunction

    // ------------------------------------------------------------------------
    // topology
    // ------------------------------------------------------------------------
    function int allocate(int slice);
      int node;
      if (entries_used[slice] == 256) $fatal(1, "slice %0d has no free node entry", slice);
      node       = slice * 256 + entry_order[slice][entries_used[slice]];
      entries_used[slice]++;
      used[node] = 1'b1;
      return node;
    endfunction

    function void link(int child, int parent, int slot);
      parent_of[child] = parent;
      slot_of[child]   = slot;
    endfunction

    function void commit(int node);
      model.set_topology(node, parent_of[node][10:0], slot_of[node], root_of[node], count_of[node]);
    endfunction

    function void commit_all();
      foreach (used[i]) if (used[i]) commit(i);
    endfunction

    function int choose_slice(place_t place, int first_child, int fixed_slice);
      int slice;
      case (place)
        PLACE_FIRST_CHILD:  slice = first_child / 256;
        PLACE_OTHER_OF_TWO: slice = (first_child / 256 == fixed_slice) ? fixed_slice + 1 : fixed_slice;
        PLACE_FIXED:        slice = fixed_slice;
        default:            slice = random.below(SLICE_COUNT);
      endcase
      if (entries_used[slice] == 256) begin
        slice = 0;
        while (entries_used[slice] == 256) slice++;
      end
      return slice;
    endfunction

    // groups children up to four at a time until one root is left
    // with PLACE_OTHER_OF_TWO, siblings share a slice and their parent takes the other
    function int build_tree(int children [$], place_t place, int fixed_slice, bit random_fanout);
      int level [$] = children;
      while (level.size() > 1) begin
        int upper [$];
        int group;
        if (place == PLACE_OTHER_OF_TWO) level.sort() with (item / 256);
        for (int first = 0; first < level.size(); first += group) begin
          int parent;
          group = 4;
          if (random_fanout) group = random.chance(15) ? 1 : random.range(2, 4);
          if (group > level.size() - first) group = level.size() - first;
          parent = allocate(choose_slice(place, level[first], fixed_slice));
          count_of[parent] = group;
          for (int k = 0; k < group; k++) link(level[first + k], parent, k);
          upper.push_back(parent);
        end
        level = upper;
      end
      root_of[level[0]] = 1'b1;
      return level[0];
    endfunction

    // ------------------------------------------------------------------------
    // vertices
    // ------------------------------------------------------------------------
    // Most coordinates lie near one of a few values, as neighbouring vertices
    // of a mesh do, so that compared keys often agree in their upper bytes.
    function logic [31:0] random_float();
      logic [31:0] value;
      if (special_percent > 0 && random.chance(special_percent)) begin
        case (random.below(8))
          0: value = 32'h0000_0000;
          1: value = 32'h8000_0000;
          2: value = 32'h7F80_0000;
          3: value = 32'hFF80_0000;
          4: value = 32'h7FC0_0001 | (random.next() & 32'h003F_FFFF);
          5: value = 32'hFFC0_0001 | (random.next() & 32'h003F_FFFF);
          6: value = random.next() & 32'h807F_FFFF;
          default: value = random.next();
        endcase
        return value;
      end
      if (random.chance(25)) return spread_float();
      return cluster_bases[random.below(cluster_span)] ^ (random.next() & ((32'd1 << random.range(0, 23)) - 1));
    endfunction

    function logic [31:0] spread_float();
      logic [31:0] value;
      value        = random.next() & 32'h807F_FFFF;
      value[30:23] = 8'(random.range(118, 136));
      return value;
    endfunction

    function logic [95:0] random_position();
      return {random_float(), random_float(), random_float()};
    endfunction

    // A value of the same sign whose magnitude agrees with the held one in the
    // byte groups above the decisive group, is larger or smaller there, and
    // moves the other way in every group below it. Bits [30:24] form the top
    // group. The held groups must lie 8 or more from either end.
    function logic [31:0] group_pattern(logic [31:0] held, int decisive, bit larger);
      logic [31:0] value = held;
      for (int group = 0; group <= decisive; group++) begin
        logic [7:0] step = 8'(random.range(1, 8));
        bit         up   = (group == decisive) ? larger : !larger;
        if (group == 3) value[30:24] = up ? value[30:24] + step[6:0] : value[30:24] - step[6:0];
        else value[8*group +: 8] = up ? value[8*group +: 8] + step : value[8*group +: 8] - step;
      end
      return value;
    endfunction

    function void move_vertices();
      foreach (model.vertices[index]) model.vertices[index] = random_position();
    endfunction

    function void clear_cache_image();
      for (int s = 0; s < SLICE_COUNT; s++) begin
        slice_lookups[s] = 0;
        slice_misses[s]  = 0;
        for (int l = 0; l < CACHE_LINES; l++) begin
          line_valid[s][l]   = 1'b0;
          line_miss_at[s][l] = 0;
        end
      end
    endfunction

    function void plan(int slice, int lookups, int misses);
      plan_lookups[slice] = lookups;
      plan_misses[slice]  = misses;
    endfunction

    function bit plan_wants_miss(int slice);
      int done  = slice_lookups[slice] + 1;
      int cold  = reuse_distance;
      int total = plan_lookups[slice];
      int goal;
      if (total <= cold || plan_misses[slice] <= cold) return slice_misses[slice] < plan_misses[slice];
      if (done <= cold) return 1'b1;
      goal = cold + ((done - cold) * (plan_misses[slice] - cold)) / (total - cold);
      return slice_misses[slice] < goal;
    endfunction

    function bit line_settled(int slice, int line);
      return slice_lookups[slice] - line_miss_at[slice][line] >= reuse_distance;
    endfunction

    // one lookup: a hit only on a line whose fill cannot still be in flight
    function logic [31:0] pick_vertex(int slice, want_t want, logic [31:0] taken [$]);
      int          candidates [$];
      int          line;
      bit          miss;
      logic [31:0] index;
      miss = (want == WANT_MISS) || (want == WANT_ANY && plan_wants_miss(slice));
      if (!miss) begin
        for (int l = 0; l < CACHE_LINES; l++)
          if (line_valid[slice][l] && line_settled(slice, l) && !(line_index[slice][l] inside {taken}))
            candidates.push_back(l);
        if (candidates.size() == 0)
          for (int l = 0; l < CACHE_LINES; l++)
            if (line_valid[slice][l] && line_settled(slice, l)) candidates.push_back(l);
        if (candidates.size() == 0) miss = 1'b1;
      end
      if (miss) begin
        candidates.delete();
        for (int l = 0; l < CACHE_LINES; l++) if (!line_valid[slice][l]) candidates.push_back(l);
        if (candidates.size() == 0)
          for (int l = 0; l < CACHE_LINES; l++) if (line_settled(slice, l)) candidates.push_back(l);
        if (candidates.size() == 0) $fatal(1, "no cache line free for a miss in slice %0d", slice);
        line  = candidates[random.below(candidates.size())];
        index = vertex_base + ((((slice + 1) << 20) | fresh_vertex[slice]) << 8) + line;
        fresh_vertex[slice]++;
        model.vertices[index]      = random_position();
        line_index[slice][line]    = index;
        line_valid[slice][line]    = 1'b1;
        line_miss_at[slice][line]  = slice_lookups[slice];
        slice_misses[slice]++;
      end else begin
        line  = candidates[random.below(candidates.size())];
        index = line_index[slice][line];
      end
      slice_lookups[slice]++;
      return index;
    endfunction

    // ------------------------------------------------------------------------
    // triangle stream
    // ------------------------------------------------------------------------
    function void add_triangle(int leaf, want_t want0, want_t want1, want_t want2, int gap);
      triangle_t   triangle;
      logic [31:0] taken [$];
      int          slice = leaf / 256;
      triangle.leaf   = leaf;
      triangle.index0 = pick_vertex(slice, want0, taken);
      taken.push_back(triangle.index0);
      triangle.index1 = pick_vertex(slice, want1, taken);
      taken.push_back(triangle.index1);
      triangle.index2 = pick_vertex(slice, want2, taken);
      model.triangles.push_back(triangle);
      gaps.push_back(gap);
    endfunction

    // a triangle with given indices, outside the reuse rules
    function void add_raw(logic [31:0] leaf, logic [31:0] index0, logic [31:0] index1,
                          logic [31:0] index2, int gap);
      triangle_t triangle;
      triangle.leaf   = leaf;
      triangle.index0 = index0;
      triangle.index1 = index1;
      triangle.index2 = index2;
      if (!model.vertices.exists(index0)) model.vertices[index0] = random_position();
      if (!model.vertices.exists(index1)) model.vertices[index1] = random_position();
      if (!model.vertices.exists(index2)) model.vertices[index2] = random_position();
      model.triangles.push_back(triangle);
      gaps.push_back(gap);
    endfunction

    // every leaf's triangles in a random order, with random idle gaps
    function void add_shuffled_stream();
      int order [$];
      foreach (leaves[k]) for (int j = 0; j < count_of[leaves[k]]; j++) order.push_back(leaves[k]);
      for (int k = order.size() - 1; k > 0; k--) begin
        int pick = random.below(k + 1);
        int keep = order[k];
        order[k]    = order[pick];
        order[pick] = keep;
      end
      foreach (order[k])
        add_triangle(order[k], WANT_ANY, WANT_ANY, WANT_ANY, random.chance(gap_percent) ? random.range(1, 12) : 0);
    endfunction

    function void clear_stream();
      model.triangles.delete();
      gaps.delete();
    endfunction

  endclass

endpackage
