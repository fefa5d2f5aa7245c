// L2 model on the AXI4 read port

module dar_tb_axi (
  input  logic         clk,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [47:0]  axi_araddr,
  input  logic [2:0]   axi_arid,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic [3:0]   axi_arcache,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [255:0] axi_rdata,
  output logic [2:0]   axi_rid,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  localparam int DEPTH = 1024;

  typedef struct packed {
    logic [255:0] data;
    logic [1:0]   response;
    logic [2:0]   id;
    logic         rejected;
    int           handle;
    longint       due;
  } reply_t;

  // Descriptors before and after an invalidate
  logic [255:0] old_descriptor [int];
  bit           old_error [int];
  logic [255:0] new_descriptor [int];
  bit           new_error [int];
  bit           serve_new = 1'b0;
  bit           check_descriptors = 1'b0;

  // Settings from the test
  logic [47:0]  heap_base = '0;
  int           latency_min = 10;
  int           latency_max = 30;
  int           arready_percent = 100;
  int           exokay_percent = 0;
  bit           forbid_reads = 1'b0;
  bit           in_reset = 1'b1;
  bit           quiet_check = 1'b0;
  bit           reread_check = 1'b1;
  bit           hold_replies = 1'b0;
  bit           hold_requests = 1'b0;
  int           held_handle = -1;
  int           first_handle = -1;
  bit           bursts = 1'b0;
  bit           verbose = 1'b0;

  // State
  reply_t       outstanding [$];
  reply_t       presented = '0;
  bit           presenting = 1'b0;
  bit           id_busy [8];
  bit           held = 1'b0;
  logic [68:0]  held_request = '0;
  longint       cycle = 0;
  int           errors = 0;
  int           reads = 0;
  int           reads_total = 0;
  int           error_replies = 0;
  int           error_toggle = 0;
  bit           burst_hold = 1'b0;
  int           burst_left = 0;
  longint       reply_cycles [$];
  int           reply_handles [$];
  int           read_count [int];
  longint       stored_at [int];
  bit           maybe_stored [int];
  bit           unsettled [int];

  function automatic void note_error(input string text);
    errors++;
    if (errors <= 8) begin
      $display("BENCH ERROR cycle %0d axi: %s", cycle, text);
    end
  endfunction

  // Load desc.hex or desc_after.hex
  function automatic int load(input string path, input bit after);
    logic [287:0] lines [DEPTH];
    int           loaded = 0;
    int           handle;
    for (int i = 0; i < DEPTH; i++) begin
      lines[i] = '0;
    end
    $readmemh(path, lines);
    for (int i = 0; i < DEPTH && lines[i][287]; i++) begin
      handle = int'(lines[i][279:256]);
      if (after) begin
        new_descriptor[handle] = lines[i][255:0];
        new_error[handle] = lines[i][280];
      end else begin
        old_descriptor[handle] = lines[i][255:0];
        old_error[handle] = lines[i][280];
      end
      loaded++;
    end
    if (loaded == DEPTH) begin
      note_error($sformatf("%s has more than %0d descriptors", path, DEPTH - 1));
    end
    return loaded;
  endfunction

  // Drop the descriptors of the previous case
  function automatic void forget();
    old_descriptor.delete();
    old_error.delete();
    new_descriptor.delete();
    new_error.delete();
    serve_new = 1'b0;
  endfunction

  // A set in which a fetch failed may hold its LRU bits anywhere
  function automatic void disturb(input int handle);
    unsettled[handle % 64] = 1'b1;
    evict_any(handle);
  endfunction

  function automatic void unsettle_all();
    for (int set = 0; set < 64; set++) begin
      disturb(set);
    end
  endfunction

  // Tables that may have lost their way are kept as possibly stored
  function automatic void evict_any(input int handle);
    int stored [$];
    foreach (stored_at[other]) begin
      if (other % 64 == handle % 64 && other != handle) begin
        stored.push_back(other);
      end
    end
    foreach (stored[i]) begin
      stored_at.delete(stored[i]);
      maybe_stored[stored[i]] = 1'b1;
    end
  endfunction

  // Two tables known in a set fill both ways, so nothing else can still be there
  function automatic void settle(input int handle);
    int known = 0;
    int gone [$];
    foreach (stored_at[other]) begin
      if (other % 64 == handle % 64) begin
        known++;
      end
    end
    if (known < 2) begin
      return;
    end
    foreach (maybe_stored[other]) begin
      if (other % 64 == handle % 64) begin
        gone.push_back(other);
      end
    end
    foreach (gone[i]) begin
      maybe_stored.delete(gone[i]);
    end
  endfunction

  // A fetch locks the LRU way of its set. With one other handle there, the other way is the LRU
  // one, so only a set that already holds two other handles loses one of them.
  function automatic void lock_way(input int handle);
    int others = 0;
    maybe_stored.delete(handle);
    foreach (stored_at[other]) begin
      if (other % 64 == handle % 64 && other != handle) begin
        others++;
      end
    end
    foreach (maybe_stored[other]) begin
      if (other % 64 == handle % 64 && other != handle) begin
        others++;
      end
    end
    foreach (outstanding[i]) begin
      if (outstanding[i].handle % 64 == handle % 64 && outstanding[i].handle != handle) begin
        others++;
      end
    end
    if (presenting && presented.handle % 64 == handle % 64 && presented.handle != handle) begin
      others++;
    end
    if (others >= 2 || unsettled.exists(handle % 64)) begin
      evict_any(handle);
    end
  endfunction

  function automatic bit known(input int handle);
    return old_descriptor.exists(handle) || new_descriptor.exists(handle);
  endfunction

  // Serve a new handle with the descriptor and response of a handle of the case
  function automatic void alias_handle(input int handle, input int original);
    if (old_descriptor.exists(original)) begin
      old_descriptor[handle] = old_descriptor[original];
      old_error[handle] = old_error[original];
    end
    if (new_descriptor.exists(original)) begin
      new_descriptor[handle] = new_descriptor[original];
      new_error[handle] = new_error[original];
    end
  endfunction

  function automatic logic [255:0] descriptor(input int handle, input bit after);
    if (after && new_descriptor.exists(handle)) begin
      return new_descriptor[handle];
    end
    if (old_descriptor.exists(handle)) begin
      return old_descriptor[handle];
    end
    return '0;
  endfunction

  function automatic bit descriptor_error(input int handle, input bit after);
    if (after && new_error.exists(handle)) begin
      return new_error[handle];
    end
    return old_error.exists(handle) && old_error[handle];
  endfunction

  // The checked state fails a reserved format code or swizzle mode 3
  function automatic bit invalid(input logic [255:0] data);
    return data[47:40] == 8'h00 || data[47:40] > 8'h0C || data[49:48] == 2'd3;
  endfunction

  function automatic bit rejected(input int handle, input bit after);
    return check_descriptors && known(handle) && invalid(descriptor(handle, after));
  endfunction

  // The fetch of this handle fails, by an error reply or by the descriptor check
  function automatic bit fails(input int handle, input bit after);
    return descriptor_error(handle, after) || rejected(handle, after);
  endfunction

  // The table of a handle is in the table store and has finished streaming
  function automatic bit in_store(input int handle, input longint now);
    return stored_at.exists(handle) && now - stored_at[handle] >= 20;
  endfunction

  // The invalidate case changes this handle's descriptor
  function automatic bit changed(input int handle);
    return new_descriptor.exists(handle) && old_descriptor.exists(handle)
           && new_descriptor[handle] != old_descriptor[handle];
  endfunction

  function automatic bit changed_in_flight();
    foreach (outstanding[i]) begin
      if (changed(outstanding[i].handle)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int reads_of(input int handle);
    return read_count.exists(handle) ? read_count[handle] : 0;
  endfunction

  function automatic bit idle();
    return outstanding.size() == 0 && !presenting;
  endfunction

  // Forget what the descriptor cache holds after an invalidate or a core reset
  function automatic void new_epoch();
    read_count.delete();
    stored_at.delete();
    maybe_stored.delete();
    unsettled.delete();
  endfunction

  function automatic void reset_model();
    outstanding.delete();
    presenting = 1'b0;
    held = 1'b0;
    for (int i = 0; i < 8; i++) begin
      id_busy[i] = 1'b0;
    end
    reads = 0;
    new_epoch();
  endfunction

  // Take a read request
  function automatic void take_request();
    reply_t      reply;
    logic [47:0] offset = axi_araddr - heap_base;
    int          handle = int'(offset[28:5]);
    bit          failing;
    if (forbid_reads) begin
      note_error($sformatf("read of %h while no heap base is set", axi_araddr));
    end
    if (axi_arlen != 8'd0 || axi_arsize != 3'd5 || axi_arburst != 2'd1 || axi_arcache != 4'b0011
        || axi_arprot != 3'b000) begin
      note_error($sformatf("arlen %0d arsize %0d arburst %0d arcache %b arprot %b", axi_arlen,
                           axi_arsize, axi_arburst, axi_arcache, axi_arprot));
    end
    if (offset[4:0] != 5'd0 || offset[47:29] != '0 || !known(handle)) begin
      note_error($sformatf("araddr %h is no descriptor of the case (heap base %h)", axi_araddr, heap_base));
    end
    if (id_busy[axi_arid]) begin
      note_error($sformatf("arid %0d reused while its read is outstanding", axi_arid));
    end
    foreach (outstanding[i]) begin
      if (outstanding[i].handle == handle) begin
        note_error($sformatf("second read of handle %06h while the first is outstanding", handle));
      end
    end
    if (presenting && presented.handle == handle) begin
      note_error($sformatf("second read of handle %06h while the first is outstanding", handle));
    end
    if (reread_check && stored_at.exists(handle)) begin
      note_error($sformatf("handle %06h read again though no fetch in its set could have evicted it", handle));
    end
    lock_way(handle);
    failing = descriptor_error(handle, serve_new);
    reply = '0;
    reply.data = descriptor(handle, serve_new);
    reply.id = axi_arid;
    reply.handle = handle;
    reply.due = cycle + $urandom_range(latency_max, latency_min);
    if (failing) begin
      reply.response = error_toggle[0] ? 2'd3 : 2'd2;
      reply.data = {8{32'($urandom)}};
      error_toggle++;
    end else begin
      reply.response = $urandom_range(99) < exokay_percent ? 2'd1 : 2'd0;
      reply.rejected = check_descriptors && invalid(reply.data);
    end
    if (verbose) begin
      $display("cycle %0d axi: read of handle %06h on id %0d", cycle, handle, axi_arid);
    end
    outstanding.push_back(reply);
    id_busy[axi_arid] = 1'b1;
    reads++;
    reads_total++;
    read_count[handle] = reads_of(handle) + 1;
  endfunction

  always @(posedge clk) begin
    automatic int ready_count;
    automatic int pick;
    automatic int chosen;
    cycle++;

    if (in_reset) begin
      reset_model();
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin

      // Read address channel
      if (held && (!axi_arvalid || {axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst, axi_arcache,
                                    axi_arprot} != held_request)) begin
        note_error("read request changed or dropped before axi_arready");
      end
      if (axi_arvalid && axi_arready) begin
        take_request();
      end
      held = axi_arvalid && !axi_arready;
      held_request = {axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot};
      axi_arready <= $urandom_range(99) < arready_percent && !hold_requests;

      // Hold replies back for a while and then let them go together
      if (burst_left > 0) begin
        burst_left--;
      end else begin
        burst_hold = bursts && !burst_hold;
        burst_left = burst_hold ? $urandom_range(40, 10) : $urandom_range(20, 4);
      end

      // Read data channel
      if (presenting && axi_rready) begin
        reply_cycles.push_back(cycle);
        reply_handles.push_back(presented.handle);
        if (verbose) begin
          $display("cycle %0d axi: reply for handle %06h on id %0d, response %0d", cycle, presented.handle,
                   presented.id, presented.response);
        end
        if (presented.response[1]) begin
          error_replies++;
          disturb(presented.handle);
        end else if (presented.rejected) begin
          disturb(presented.handle);
        end else begin
          stored_at[presented.handle] = cycle;
          settle(presented.handle);
        end
        id_busy[presented.id] = 1'b0;
        presenting = 1'b0;
      end
      if (!presenting && !hold_replies && !burst_hold) begin
        ready_count = 0;
        chosen = -1;
        foreach (outstanding[i]) begin
          if (outstanding[i].due <= cycle && outstanding[i].handle != held_handle) begin
            ready_count++;
          end
        end

        // The reply of first_handle goes ahead of every other, once it is due
        foreach (outstanding[i]) begin
          if (outstanding[i].handle == first_handle) begin
            ready_count = 0;
            if (outstanding[i].due <= cycle) begin
              chosen = i;
              first_handle = -1;
            end
          end
        end
        if (chosen >= 0) begin
          presented = outstanding[chosen];
          outstanding.delete(chosen);
          presenting = 1'b1;
        end
        if (ready_count > 0) begin
          pick = $urandom_range(ready_count - 1);
          chosen = -1;
          foreach (outstanding[i]) begin
            if (outstanding[i].due <= cycle && outstanding[i].handle != held_handle && chosen < 0) begin
              if (pick == 0) begin
                chosen = i;
              end
              pick--;
            end
          end
          presented = outstanding[chosen];
          outstanding.delete(chosen);
          presenting = 1'b1;
        end
      end
      axi_rvalid <= presenting;
      axi_rdata <= presenting ? presented.data : {8{32'($urandom)}};
      axi_rid <= presenting ? presented.id : 3'($urandom);
      axi_rresp <= presenting ? presented.response : 2'($urandom);
      axi_rlast <= 1'b1;
    end

    if (quiet_check && (axi_arvalid || axi_rready)) begin
      note_error($sformatf("axi_arvalid %b axi_rready %b during core reset", axi_arvalid, axi_rready));
    end
  end

  initial begin
    for (int i = 0; i < 8; i++) begin
      id_busy[i] = 1'b0;
    end
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rid = '0;
    axi_rresp = '0;
    axi_rlast = 1'b1;
  end

endmodule
