// Quad driver and address checker

module dar_tb_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  output logic         quad_valid,
  input  logic         quad_ready,
  output logic [23:0]  quad_handle,
  output logic [3:0]   quad_mip,
  output logic [10:0]  quad_slice,
  output logic [55:0]  quad_u,
  output logic [55:0]  quad_v,
  output logic [1:0]   quad_wrap_u,
  output logic [1:0]   quad_wrap_v,
  input  logic         addr_valid,
  output logic         addr_ready,
  input  logic [191:0] addr_address,
  input  logic [3:0]   addr_border
);

  localparam int DEPTH = 8192;

  // Check modes
  localparam int CHECK_VECTOR = 0;
  localparam int CHECK_OR_FAILED = 1;
  localparam int CHECK_OR_NEW = 2;
  localparam int CHECK_NEW = 3;
  localparam int CHECK_FAILED = 4;

  // Quad kinds
  localparam int KIND_UNKNOWN = 0;
  localparam int KIND_HIT = 1;
  localparam int KIND_STORE = 2;
  localparam int KIND_MISS = 3;

  // Fewest slots a lane may have
  localparam int SLOTS_MIN = 10;

  typedef struct packed {
    logic [383:0] vector;
    int           index;
    int           mode;
    int           kind;
    longint       accept;
    logic         clean;
  } quad_t;

  logic [383:0] vectors [DEPTH];
  int           count = 0;

  quad_t        pending [$];
  quad_t        flight [$];
  quad_t        offered = '0;
  bit           offering = 1'b0;

  // Settings from the test
  int           valid_percent = 100;
  int           ready_percent = 100;
  int           ready_run_max = 1;
  bit           paused = 1'b0;
  bit           one_at_a_time = 1'b0;
  bit           scramble_high = 1'b0;
  bit           final_revision = 1'b0;
  int           accept_mode = CHECK_VECTOR;
  longint       start_cycle = 0;
  int           stall_limit = 3000;
  bit           quiet_check = 1'b0;
  bit           in_reset = 1'b0;
  bit           watch_reset = 1'b0;
  bit           reset_seen = 1'b0;
  bit           power_on = 1'b1;
  bit           verbose = 1'b0;

  // State
  longint       cycle = 0;
  int           errors = 0;
  int           accepted = 0;
  int           returned = 0;
  longint       last_progress = 0;
  longint       last_ready_low = 0;
  longint       head_seen = 0;
  int           ready_run = 0;
  bit           ready_state = 1'b1;
  bit           held = 1'b0;
  logic [191:0] held_address = '0;
  logic [3:0]   held_border = '0;
  longint       first_ready = -1;
  longint       reset_release = -1;
  bit           resident [int];
  int           allocations = 0;
  int           misses = 0;
  bit           misses_exact = 1'b1;

  // Samples for the figures
  int           sample_kind [$];
  int           sample_handle [$];
  longint       sample_accept [$];
  longint       sample_taken [$];
  int           sample_latency [$];
  bit           sample_clean [$];

  // Report an error
  function automatic void note_error(input string text);
    errors++;
    if (errors <= 8) begin
      $display("BENCH ERROR cycle %0d lane %0d: %s", cycle, LANE, text);
    end
  endfunction

  // Fields of a vector
  function automatic int phase_of(input logic [383:0] vector);
    return int'(vector[379:376]);
  endfunction

  function automatic bit present(input logic [383:0] vector);
    return vector[383];
  endfunction

  function automatic int handle_of(input logic [383:0] vector);
    return int'(vector[375:352]);
  endfunction

  // Load the vectors of this lane
  function automatic void load(input string path);
    for (int i = 0; i < DEPTH; i++) begin
      vectors[i] = '0;
    end
    $readmemh(path, vectors);
    count = 0;
    while (count < DEPTH && present(vectors[count])) begin
      count++;
    end
    if (count == DEPTH) begin
      note_error($sformatf("%s has more than %0d quads", path, DEPTH - 1));
    end
    for (int i = count; i < DEPTH; i++) begin
      if (present(vectors[i])) begin
        note_error($sformatf("%s: quad %0d follows an empty line", path, i));
        break;
      end
    end
  endfunction

  function automatic int phase_size(input int phase);
    int size = 0;
    for (int i = 0; i < count; i++) begin
      if (phase_of(vectors[i]) == phase) begin
        size++;
      end
    end
    return size;
  endfunction

  function automatic int last_phase();
    int last = -1;
    for (int i = 0; i < count; i++) begin
      if (phase_of(vectors[i]) > last) begin
        last = phase_of(vectors[i]);
      end
    end
    return last;
  endfunction

  // Queue a phase, or one quad, for offering
  function automatic void queue_phase(input int phase);
    quad_t record;
    for (int i = 0; i < count; i++) begin
      if (phase_of(vectors[i]) == phase) begin
        record = '0;
        record.vector = vectors[i];
        record.index = i;
        record.mode = CHECK_VECTOR;
        pending.push_back(record);
      end
    end
  endfunction

  function automatic void queue_quad(input logic [383:0] vector, input int mode);
    quad_t record;
    record = '0;
    record.vector = vector;
    record.index = -1;
    record.mode = mode;
    pending.push_back(record);
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && !offering && flight.size() == 0;
  endfunction

  function automatic bit drained();
    return !offering && flight.size() == 0;
  endfunction

  // Widen what may come back for quads already accepted
  function automatic void relax_flight(input int mode);
    foreach (flight[i]) begin
      if (flight[i].mode == CHECK_VECTOR) begin
        flight[i].mode = mode;
      end
    end
    if (offering && offered.mode == CHECK_VECTOR) begin
      offered.mode = mode;
    end
  endfunction

  // Drop everything on a core reset
  function automatic void abort();
    pending.delete();
    flight.delete();
    offering = 1'b0;
    held = 1'b0;
    head_seen = 0;
    forget_slots();
  endfunction

  function automatic void forget_slots();
    resident.delete();
    allocations = 0;
  endfunction

  // Reference model of the level table and the address

  function automatic int texel_log2(input logic [7:0] format);
    case (format)
      8'h01: return 0;
      8'h02, 8'h05: return 1;
      8'h03, 8'h04, 8'h06, 8'h08, 8'h0B, 8'h0C: return 2;
      8'h07, 8'h09: return 3;
      8'h0A: return 4;
      default: return 0;
    endcase
  endfunction

  function automatic int bit_length(input longint value);
    int length = 0;
    while (value > 0) begin
      length++;
      value = value >> 1;
    end
    return length;
  endfunction

  function automatic longint ceil_div(input longint numerator, input longint denominator);
    return (numerator + denominator - 1) / denominator;
  endfunction

  function automatic int swizzle_of(input logic [255:0] descriptor);
    return descriptor[49:48] == 2'd3 ? 0 : int'(descriptor[49:48]);
  endfunction

  function automatic logic [63:0] level_word(input logic [255:0] descriptor, input int level);
    int     b = texel_log2(descriptor[47:40]);
    int     swizzle = swizzle_of(descriptor);
    int     align = int'(descriptor[52:50]);
    longint width = longint'(descriptor[67:56]) + 1;
    longint height = longint'(descriptor[79:68]) + 1;
    int     levels = int'(descriptor[83:80]) + 1;
    longint offset = 0;
    longint w;
    longint h;
    longint pitch;
    longint size;
    int     tile_w;
    int     tile_h;
    logic [63:0] word;
    if (level >= levels) begin
      return '0;
    end
    for (int l = 0; l <= level; l++) begin
      w = (width >> l) > 0 ? (width >> l) : 1;
      h = (height >> l) > 0 ? (height >> l) : 1;
      if (swizzle == 1) begin
        tile_w = 8 - (b >> 1);
        tile_h = 8 - ((b + 1) >> 1);
        pitch = ceil_div(w, longint'(1) << tile_w);
        size = 256 * pitch * ceil_div(h, longint'(1) << tile_h);
      end else if (swizzle == 2) begin
        pitch = 0;
        size = ceil_div(longint'(1) << (bit_length(w - 1) + bit_length(h - 1) + b), 256);
      end else begin
        pitch = ceil_div(w << b, 64);
        pitch = ceil_div(pitch, longint'(1) << align) << align;
        size = ceil_div(pitch * h, 4);
      end
      if (l == level) begin
        word = '0;
        word[23:0] = offset[23:0];
        word[35:24] = pitch[11:0];
        word[49:36] = w[13:0] - 14'd1;
        word[63:50] = h[13:0] - 14'd1;
        return word;
      end
      offset = (offset + size) & 64'hFF_FFFF;
    end
    return '0;
  endfunction

  function automatic longint spread(input longint x, input longint y, input int x_bits, input int y_bits);
    longint result = 0;
    for (int i = 0; i < x_bits; i++) begin
      result = result | (((x >> i) & 1) << (2 * i));
    end
    for (int i = 0; i < y_bits; i++) begin
      result = result | (((y >> i) & 1) << (2 * i + 1));
    end
    return result;
  endfunction

  // Map a coordinate into the level by its wrap mode (final revision)
  function automatic longint wrap_coordinate(input logic [13:0] coordinate, input longint size,
                                             input logic [1:0] mode, output bit border);
    longint c = longint'(signed'(coordinate));
    longint t;
    border = 1'b0;
    case (mode)
      2'd0: begin
        t = c % size;
        return t < 0 ? t + size : t;
      end
      2'd1: begin
        t = c % (2 * size);
        t = t < 0 ? t + 2 * size : t;
        return t >= size ? 2 * size - 1 - t : t;
      end
      default: begin
        border = mode == 2'd3 && (c < 0 || c >= size);
        return c < 0 ? 0 : (c >= size ? size - 1 : c);
      end
    endcase
  endfunction

  // Four addresses and the border flags of a quad, from the all-zero table when failed is set
  function automatic logic [195:0] model_quad(input logic [255:0] descriptor, input bit failed,
                                              input logic [383:0] vector, input bit wrapped);
    logic [63:0]  word = failed ? 64'd0 : level_word(descriptor, int'(vector[347:344]));
    longint       base = failed ? 0 : longint'(descriptor[39:0]);
    longint       slice_pitch = failed ? 0 : longint'(descriptor[127:96]);
    int           b = failed ? 0 : texel_log2(descriptor[47:40]);
    int           swizzle = failed ? 0 : swizzle_of(descriptor);
    longint       offset = longint'(word[23:0]);
    longint       pitch = longint'(word[35:24]);
    longint       width = longint'(word[49:36]) + 1;
    longint       height = longint'(word[63:50]) + 1;
    longint       slice = longint'(vector[342:332]);
    logic [191:0] addresses = '0;
    logic [3:0]   border = '0;
    longint       x;
    longint       y;
    longint       in_level;
    longint       address;
    int           tile_w;
    int           tile_h;
    int           m;
    bit           border_u;
    bit           border_v;
    for (int p = 0; p < 4; p++) begin
      if (wrapped) begin
        x = wrap_coordinate(vector[276 + 14 * p +: 14], width, vector[351:350], border_u);
        y = wrap_coordinate(vector[220 + 14 * p +: 14], height, vector[349:348], border_v);
        border[p] = border_u || border_v;
      end else begin
        x = longint'(vector[276 + 14 * p +: 12]);
        y = longint'(vector[220 + 14 * p +: 12]);
      end
      if (swizzle == 1) begin
        tile_w = 8 - (b >> 1);
        tile_h = 8 - ((b + 1) >> 1);
        in_level = (((y >> tile_h) * pitch + (x >> tile_w)) << 16)
                 + (spread(x, y, tile_w > tile_h ? tile_h + 1 : tile_h, tile_h) << b);
      end else if (swizzle == 2) begin
        m = bit_length(width - 1) < bit_length(height - 1) ? bit_length(width - 1) : bit_length(height - 1);
        in_level = (spread(x, y, m, m) + (((x >> m) | (y >> m)) << (2 * m))) << b;
      end else begin
        in_level = y * (pitch * 64) + (x << b);
      end
      address = ((base + offset + slice * slice_pitch) << 8) + in_level;
      addresses[48 * p +: 48] = address[47:0];
    end
    return {border, addresses};
  endfunction

  // The final revision defines wrap only for coordinates within one extent of the level's edge
  function automatic bit within_extent(input logic [255:0] descriptor, input bit failed, input logic [383:0] vector);
    logic [63:0] word = failed ? 64'd0 : level_word(descriptor, int'(vector[347:344]));
    longint      width = longint'(word[49:36]) + 1;
    longint      height = longint'(word[63:50]) + 1;
    longint      x;
    longint      y;
    if (!final_revision) begin
      return 1'b1;
    end
    for (int p = 0; p < 4; p++) begin
      x = longint'(signed'(vector[276 + 14 * p +: 14]));
      y = longint'(signed'(vector[220 + 14 * p +: 14]));
      if (x < -width || x >= 2 * width || y < -height || y >= 2 * height) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Compare the addresses with one outcome of the model
  function automatic bit model_matches(input logic [255:0] descriptor, input bit failed,
                                       input logic [383:0] vector, input bit either_revision,
                                       input logic [195:0] seen);
    if (model_quad(descriptor, failed, vector, 1'b0) == seen) begin
      return 1'b1;
    end
    return either_revision && model_quad(descriptor, failed, vector, 1'b1) == seen;
  endfunction

  // Check that the model reproduces the vector before it is trusted for another outcome
  function automatic void check_model(input logic [383:0] vector);
    int          handle = handle_of(vector);
    logic [195:0] expected = vector[195:0];
    if (dar_tb.u_l2.fails(handle, 1'b0)) begin
      return;
    end
    if (!model_matches(dar_tb.u_l2.descriptor(handle, 1'b0), 1'b0, vector, 1'b1, expected)
        && !model_matches('0, 1'b1, vector, 1'b1, expected)) begin
      note_error($sformatf("testbench model disagrees with the vector of handle %06h", handle));
    end
  endfunction

  function automatic bit outcome_ok(input quad_t record, input logic [195:0] seen);
    int  handle = handle_of(record.vector);
    bit  vector_ok = seen == record.vector[195:0];
    bit  failed_ok = model_matches('0, 1'b1, record.vector, 1'b1, seen) || !within_extent('0, 1'b1, record.vector);
    bit  new_ok;
    if (record.mode == CHECK_OR_NEW || record.mode == CHECK_NEW) begin
      check_model(record.vector);
      if (dar_tb.u_l2.fails(handle, 1'b1)) begin
        new_ok = failed_ok;
      end else begin
        new_ok = model_matches(dar_tb.u_l2.descriptor(handle, 1'b1), 1'b0, record.vector, 1'b1, seen)
                 || !within_extent(dar_tb.u_l2.descriptor(handle, 1'b1), 1'b0, record.vector);
      end
    end
    case (record.mode)
      CHECK_VECTOR: return vector_ok;
      CHECK_OR_FAILED: return vector_ok || failed_ok;
      CHECK_OR_NEW: return vector_ok || new_ok;
      CHECK_NEW: return new_ok;
      CHECK_FAILED: return failed_ok;
      default: return 1'b0;
    endcase
  endfunction

  // Sort a quad for the latency figures
  function automatic void classify(inout quad_t record);
    int handle = handle_of(record.vector);
    bit known = resident.exists(handle);
    record.clean = 1'b1;
    foreach (flight[i]) begin
      if (flight[i].kind != KIND_HIT) begin
        record.clean = 1'b0;
      end
    end
    if (known && allocations <= SLOTS_MIN) begin
      record.kind = KIND_HIT;
    end else if (known) begin
      // Once the lane has allocated more slots than it surely has, a slot may have been evicted
      record.kind = KIND_UNKNOWN;
      misses_exact = 1'b0;
    end else begin
      resident[handle] = 1'b1;
      allocations++;
      misses++;
      record.kind = dar_tb.u_l2.in_store(handle, cycle) ? KIND_STORE : KIND_MISS;
    end
    if (dar_tb.will_fail(handle)) begin
      resident.delete(handle);
      record.kind = KIND_MISS;
      misses_exact = 1'b0;
    end
  endfunction

  // Random bits 13:12 of every coordinate, which the base revision must not read
  function automatic logic [55:0] high_bits();
    logic [55:0] bits = '0;
    for (int p = 0; p < 4; p++) begin
      bits[14 * p + 12 +: 2] = 2'($urandom);
    end
    return bits;
  endfunction

  // Driver and checker
  always @(posedge clk) begin
    automatic quad_t record;
    automatic logic [195:0] seen;
    cycle++;

    // Drop the quads in flight in the cycle in which the lane shows its reset
    if (watch_reset && !quad_ready) begin
      abort();
      watch_reset = 1'b0;
      reset_seen = 1'b1;
    end

    // Take the offered quad
    if (quad_valid && quad_ready) begin
      if (!offering) begin
        note_error("quad_ready taken with no quad offered");
      end else begin
        record = offered;
        record.accept = cycle;
        if (record.mode == CHECK_VECTOR) begin
          record.mode = accept_mode;
        end
        classify(record);
        flight.push_back(record);
        accepted++;
        last_progress = cycle;
        offering = 1'b0;
      end
    end
    if (quad_ready && first_ready < 0 && reset_release >= 0) begin
      first_ready = cycle;
    end

    // Check the addresses in order
    if (addr_valid && head_seen == 0 && !power_on) begin
      head_seen = cycle;
    end
    if (held && !in_reset && (!addr_valid || addr_address != held_address || addr_border != held_border)) begin
      note_error("addresses changed or dropped while addr_ready was low");
    end
    if (addr_valid && addr_ready && !power_on) begin
      if (flight.size() == 0) begin
        note_error($sformatf("addresses %h with no quad outstanding", addr_address));
      end else begin
        record = flight.pop_front();
        seen = {addr_border, addr_address};
        if (!outcome_ok(record, seen)) begin
          note_error($sformatf("quad %0d (handle %06h mip %0d phase %0d, accepted %0d): expected %h border %h, seen %h border %h",
                               record.index, handle_of(record.vector), record.vector[347:344],
                               phase_of(record.vector), record.accept, record.vector[191:0],
                               record.vector[195:192], addr_address, addr_border));
        end else if (verbose) begin
          $display("cycle %0d lane %0d: quad %0d ok, latency %0d", cycle, LANE, record.index,
                   head_seen - 1 - record.accept);
        end
        sample_kind.push_back(record.kind);
        sample_handle.push_back(handle_of(record.vector));
        sample_accept.push_back(record.accept);
        sample_taken.push_back(cycle);
        sample_latency.push_back(int'(head_seen - 1 - record.accept));
        sample_clean.push_back(record.clean && last_ready_low < record.accept - 16);
        returned++;
        last_progress = cycle;
      end
      head_seen = 0;
    end
    held = addr_valid && !addr_ready && !power_on;
    held_address = addr_address;
    held_border = addr_border;
    if (!addr_ready) begin
      last_ready_low = cycle;
    end

    // Nothing moves out of reset
    if (quiet_check && (quad_ready || addr_valid)) begin
      note_error($sformatf("quad_ready %b addr_valid %b during core reset", quad_ready, addr_valid));
    end

    // Watch for a hung lane
    if ((flight.size() > 0 || offering) && cycle - last_progress > stall_limit) begin
      note_error($sformatf("no progress for %0d cycles with %0d quads outstanding", stall_limit, flight.size()));
      last_progress = cycle;
    end

    // Offer the next quad
    if (!offering && !paused && pending.size() > 0 && cycle >= start_cycle
        && !(one_at_a_time && flight.size() > 0) && $urandom_range(99) < valid_percent) begin
      offered = pending.pop_front();
      offering = 1'b1;
      last_progress = cycle;
    end
    quad_valid <= offering;
    if (offering && scramble_high) begin
      quad_handle <= offered.vector[375:352];
      quad_wrap_u <= offered.vector[351:350];
      quad_wrap_v <= offered.vector[349:348];
      quad_mip <= offered.vector[347:344];
      quad_slice <= offered.vector[342:332];
      quad_u <= offered.vector[331:276] ^ high_bits();
      quad_v <= offered.vector[275:220] ^ high_bits();
    end else if (offering) begin
      quad_handle <= offered.vector[375:352];
      quad_wrap_u <= offered.vector[351:350];
      quad_wrap_v <= offered.vector[349:348];
      quad_mip <= offered.vector[347:344];
      quad_slice <= offered.vector[342:332];
      quad_u <= offered.vector[331:276];
      quad_v <= offered.vector[275:220];
    end else begin
      quad_handle <= 24'($urandom);
      quad_mip <= 4'($urandom);
      quad_u <= {24'($urandom), 32'($urandom)};
      quad_v <= {24'($urandom), 32'($urandom)};
    end

    // Drive addr_ready in runs
    if (ready_run > 0) begin
      ready_run--;
    end else begin
      ready_state = $urandom_range(99) < ready_percent;
      ready_run = $urandom_range(ready_run_max - 1);
    end
    addr_ready <= ready_state;
  end

  initial begin
    quad_valid = 1'b0;
    quad_handle = '0;
    quad_mip = '0;
    quad_slice = '0;
    quad_u = '0;
    quad_v = '0;
    quad_wrap_u = '0;
    quad_wrap_v = '0;
    addr_ready = 1'b1;
  end

endmodule
