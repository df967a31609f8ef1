package irl_hash_pkg;

  // MASK LAYOUT
  localparam int MASK_COUNT = 91;
  localparam int SKETCH_ROWS = 4;
  localparam int SKETCH_MASK = 0;
  localparam int SOURCE_ROW_MASK = 45;
  localparam int SOURCE_TAG_MASK = 52;
  localparam int DESTINATION_ROW_MASK = 68;
  localparam int DESTINATION_TAG_MASK = 75;

  bit [75:0] hash_masks [MASK_COUNT];
  bit masks_built = 0;

  // XORSHIFT MASK GENERATOR
  function automatic bit [63:0] xorshift_next(bit [63:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  function automatic void build_masks();
    bit [63:0] state;
    bit [63:0] low;
    bit [63:0] high;
    if (masks_built) return;
    state = 64'h2545_F491_4F6C_DD1D;
    for (int m = 0; m < MASK_COUNT; m++) begin
      state = xorshift_next(state);
      low = state;
      state = xorshift_next(state);
      high = state;
      hash_masks[m] = {high[11:0], low};
    end
    masks_built = 1;
  endfunction

  // H3 HASH
  function automatic bit [15:0] hash_bits(bit [75:0] key, int first, int count);
    bit [15:0] value;
    value = '0;
    for (int i = 0; i < count; i++) value[i] = ^(key & hash_masks[first + i]);
    return value;
  endfunction

  function automatic bit [8:0] sketch_index(bit [75:0] key, int row);
    bit [15:0] value;
    value = hash_bits(key, SKETCH_MASK + 9 * row, 9);
    return value[8:0];
  endfunction

  function automatic bit [6:0] source_row(bit [75:0] key);
    bit [15:0] value;
    value = hash_bits(key, SOURCE_ROW_MASK, 7);
    return value[6:0];
  endfunction

  function automatic bit [15:0] source_tag(bit [75:0] key);
    return hash_bits(key, SOURCE_TAG_MASK, 16);
  endfunction

  function automatic bit [6:0] destination_row(bit [75:0] key);
    bit [15:0] value;
    value = hash_bits(key, DESTINATION_ROW_MASK, 7);
    return value[6:0];
  endfunction

  function automatic bit [15:0] destination_tag(bit [75:0] key);
    return hash_bits(key, DESTINATION_TAG_MASK, 16);
  endfunction

  // PSEUDO-RANDOM SOURCE
  // The bench keeps its own generator because gate-level runs reseed $urandom.
  class irl_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'd1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      if (limit <= 1) return 0;
      value = next();
      return int'(value[62:0] % 63'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // KEY SOLVER
  // Every index and tag bit is linear in the key, so a prefix with chosen
  // hash bits is found by elimination over GF(2) with the VRF held fixed.
  class irl_key_solver;
    bit [63:0] rows [$];
    bit right [$];
    int pivots [$];
    bit feasible;
    bit [11:0] vrf;

    function new(bit [11:0] vrf_value);
      vrf = vrf_value;
      feasible = 1;
      build_masks();
    endfunction

    function void add(int mask_index, bit target);
      bit [75:0] mask;
      bit [63:0] row;
      bit value;
      int pivot;
      mask = hash_masks[mask_index];
      row = mask[63:0];
      value = target ^ (^(mask[75:64] & vrf));
      for (int i = 0; i < rows.size(); i++)
        if (row[pivots[i]]) begin
          row = row ^ rows[i];
          value = value ^ right[i];
        end
      if (row == 0) begin
        if (value) feasible = 0;
        return;
      end
      pivot = 0;
      while (!row[pivot]) pivot++;
      for (int i = 0; i < rows.size(); i++)
        if (rows[i][pivot]) begin
          rows[i] = rows[i] ^ row;
          right[i] = right[i] ^ value;
        end
      rows.push_back(row);
      right.push_back(value);
      pivots.push_back(pivot);
    endfunction

    function void add_field(int first, int count, bit [15:0] value);
      for (int i = 0; i < count; i++) add(first + i, value[i]);
    endfunction

    function void add_sketch_word(int row, bit [6:0] word);
      add_field(SKETCH_MASK + 9 * row + 2, 7, {9'd0, word});
    endfunction

    function void add_sketch_index(int row, bit [8:0] index);
      add_field(SKETCH_MASK + 9 * row, 9, {7'd0, index});
    endfunction

    function bit [63:0] prefix(irl_random random);
      bit [63:0] value;
      value = random.next();
      for (int i = 0; i < pivots.size(); i++) value[pivots[i]] = 1'b0;
      for (int i = 0; i < rows.size(); i++)
        value[pivots[i]] = right[i] ^ (^(rows[i] & value));
      return value;
    endfunction
  endclass

endpackage
