// ============================================================================
// l2c_axi_dram.sv : AXI4 DRAM slave model for the testbench
// ============================================================================

`timescale 1ns/1ps

module l2c_axi_dram (
  input  logic                 clk,
  input  logic                 rst_n,

  // Write address
  input  logic                 axi_awvalid,
  output logic                 axi_awready,
  input  logic [5:0]           axi_awid,
  input  logic [39:0]          axi_awaddr,
  input  logic [7:0]           axi_awlen,

  // Write data
  input  logic                 axi_wvalid,
  output logic                 axi_wready,
  input  logic [127:0]         axi_wdata,
  input  logic                 axi_wlast,

  // Write response
  output logic                 axi_bvalid,
  input  logic                 axi_bready,
  output logic [5:0]           axi_bid,
  output logic [1:0]           axi_bresp,

  // Read address
  input  logic                 axi_arvalid,
  output logic                 axi_arready,
  input  logic [5:0]           axi_arid,
  input  logic [39:0]          axi_araddr,
  input  logic [7:0]           axi_arlen,

  // Read data
  output logic                 axi_rvalid,
  input  logic                 axi_rready,
  output logic [5:0]           axi_rid,
  output logic [127:0]         axi_rdata,
  output logic [1:0]           axi_rresp,
  output logic                 axi_rlast
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // --------------------------------------------------------------------------
  // Storage and settings
  // --------------------------------------------------------------------------
  // Memory is kept by 16-byte line (address[39:4]). A line never written
  // reads as zero.
  logic [127:0] memory [logic [35:0]];

  // A fetch's last beat is taken exactly read_latency edges after its AR
  // handshake. Jitter and per-group delays are added on top, and only the
  // cases that want reads out of order set them.
  int           read_latency        = 380;
  int           read_jitter         = 0;
  int           write_latency       = 24;
  int           write_jitter        = 0;
  bit           hold_b              = 1'b0;
  bit           hold_ar             = 1'b0;
  int           stall_percent       = 0;
  int           wready_period       = 1;
  int           stray_beats         = 0;
  int           random_hold         = 0;
  int unsigned  random_state        = 32'h1234_5679;

  bit           read_error  [logic [33:0]];   // by group, address[39:6]
  int           read_delay  [logic [33:0]];   // extra read latency by group
  bit           rlast_error [logic [33:0]];   // burst cut short, rlast on beat 3
  bit           first_error [logic [33:0]];   // SLVERR on the first beat only
  bit           next_error  [logic [33:0]];   // the same, on the group's next fetch alone
  int           beat_hold   [logic [33:0]];   // cycles between the first beat and the rest
  bit           read_parked [logic [33:0]];   // no beat until release_parked()
  bit           write_error [logic [35:0]];   // by line, address[39:4]

  // --------------------------------------------------------------------------
  // Statistics and checks
  // --------------------------------------------------------------------------
  longint       cycle               = 0;
  int           fetch_count         = 0;
  int           in_flight           = 0;
  int           peak_in_flight      = 0;
  longint       first_fetch_cycle   = -1;
  longint       last_beat_cycle     = -1;
  int           line_write_count    = 0;
  int           journal_burst_count = 0;
  int           write_error_count   = 0;
  int           writes_waiting      = 0;
  int           peak_writes_waiting = 0;
  int           peak_write_groups   = 0;
  int           protocol_errors     = 0;
  string        first_protocol_error = "";
  int           duplicate_fetches   = 0;
  string        first_duplicate     = "";
  logic [33:0]  duplicate_groups    [$];

  longint       fetch_done_cycle    [logic [33:0]];
  bit           fetched_group       [logic [33:0]];
  logic [167:0] line_write_log      [$];     // {address, data} of each line write
  int           open_line_writes    [logic [33:0]];

  // --------------------------------------------------------------------------
  // Transactions in flight
  // --------------------------------------------------------------------------
  typedef struct {
    int          serial;
    logic [5:0]  id;
    logic [39:0] address;
    int          length;
    int          beat;
    bit          error;
    bit          first_error;
  } read_t;

  // Planned read beats by the edge at which each is taken
  typedef struct {
    int          serial;
    int          beat;
  } read_beat_t;

  typedef struct {
    logic [5:0]  id;
    logic [39:0] address;
    int          length;
  } write_address_t;

  typedef struct {
    logic [127:0] data;
    logic         last;
  } write_beat_t;

  typedef struct {
    logic [5:0]  id;
    logic [1:0]  resp;
    longint      due;
    logic [33:0] group;
    bit          line_write;
  } write_response_t;

  read_t             reads           [$];
  write_address_t    write_addresses [$];
  write_beat_t       write_beats     [$];
  write_response_t   write_responses [$];
  read_beat_t        beat_plan       [longint];
  int                next_serial     = 0;
  int                parked_serials  [$];
  int                current_serial  = -1;
  bit                stray_current   = 1'b0;
  longint            current_edge    = -1;

  // Previous-cycle copies for the valid-hold checks
  logic              last_arvalid    = 1'b0;
  logic              last_arready    = 1'b0;
  logic [53:0]       last_ar         = '0;
  logic              last_awvalid    = 1'b0;
  logic              last_awready    = 1'b0;
  logic [53:0]       last_aw         = '0;
  logic              last_wvalid     = 1'b0;
  logic              last_wready     = 1'b0;
  logic [128:0]      last_w          = '0;

  // --------------------------------------------------------------------------
  // Access from the testbench
  // --------------------------------------------------------------------------
  function automatic logic [127:0] read_line(input logic [39:0] address);
    if (memory.exists(address[39:4])) begin
      return memory[address[39:4]];
    end
    return '0;
  endfunction

  function automatic void write_line(input logic [39:0] address, input logic [127:0] data);
    memory[address[39:4]] = data;
  endfunction

  function automatic void clear_statistics();
    fetch_count         = 0;
    duplicate_fetches   = 0;
    duplicate_groups.delete();
    peak_in_flight      = in_flight;
    peak_writes_waiting = writes_waiting;
    peak_write_groups   = write_groups();
    first_fetch_cycle = -1;
    last_beat_cycle   = -1;
  endfunction

  function automatic bit idle();
    return reads.size() == 0 && write_addresses.size() == 0 && write_beats.size() == 0 &&
           write_responses.size() == 0 && !axi_rvalid && !axi_bvalid;
  endfunction

  function automatic void protocol_error(input string message);
    protocol_errors++;
    if (protocol_errors == 1) begin
      first_protocol_error = message;
    end
    if (protocol_errors <= 10) begin
      $display("ERROR %0t dram: %s", $time, message);
    end
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Groups with a line write sent and its response not yet taken
  function automatic int write_groups();
    int groups;
    groups = 0;
    foreach (open_line_writes[group]) begin
      if (open_line_writes[group] > 0) begin
        groups++;
      end
    end
    return groups;
  endfunction

  function automatic bit stall();
    if (stall_percent == 0) begin
      return 1'b0;
    end
    return (next_random() % 100) < stall_percent;
  endfunction

  // --------------------------------------------------------------------------
  // Read beat plan
  // --------------------------------------------------------------------------
  // The last beat takes the edge that the latency gives, or the next free
  // one when a delayed read collides. The earlier beats take the latest free
  // edges before it, so reads of different IDs interleave on the R channel.
  // A held read takes its first beat hold cycles ahead of the rest. A short
  // latency that leaves no free edge before the last beat moves the whole
  // read to the first free edges after it.
  function automatic void plan_read(input int serial, input int length, input longint due, input int hold);
    longint     edges [];
    longint     edge_index;
    bit         fits;
    read_beat_t entry;
    edges      = new[length + 1];
    edge_index = due + hold;
    while (beat_plan.exists(edge_index)) begin
      edge_index++;
    end
    edges[length] = edge_index;
    fits          = 1'b1;
    for (int beat = length - 1; beat >= 0; beat--) begin
      edge_index--;
      if (beat == 0) begin
        edge_index -= hold;
      end
      while (beat_plan.exists(edge_index) && edge_index > cycle) begin
        edge_index--;
      end
      fits        = fits && edge_index > cycle;
      edges[beat] = edge_index;
    end
    if (!fits) begin
      edge_index = edges[length];
      for (int beat = 0; beat <= length; beat++) begin
        edge_index += (beat == 1) ? hold + 1 : 1;
        while (beat_plan.exists(edge_index)) begin
          edge_index++;
        end
        edges[beat] = edge_index;
      end
    end
    entry.serial = serial;
    for (int beat = 0; beat <= length; beat++) begin
      entry.beat = beat;
      beat_plan[edges[beat]] = entry;
    end
  endfunction

  // Parked reads take the latency from their release
  function automatic void release_parked();
    foreach (parked_serials[i]) begin
      plan_read(parked_serials[i], reads[find_read(parked_serials[i])].length, cycle + read_latency, 0);
    end
    parked_serials.delete();
    read_parked.delete();
  endfunction

  function automatic int find_read(input int serial);
    for (int i = 0; i < reads.size(); i++) begin
      if (reads[i].serial == serial) begin
        return i;
      end
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Channel processes
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    cycle = cycle + 1;

    if (!rst_n) begin
      reads.delete();
      write_addresses.delete();
      write_beats.delete();
      write_responses.delete();
      open_line_writes.delete();
      line_write_log.delete();
      fetched_group.delete();
      beat_plan.delete();
      parked_serials.delete();
      in_flight      = 0;
      writes_waiting = 0;
      current_serial = -1;
      stray_current  = 1'b0;
      current_edge   = -1;
      last_arvalid   = 1'b0;
      last_awvalid   = 1'b0;
      last_wvalid    = 1'b0;
      axi_arready   <= 1'b0;
      axi_awready   <= 1'b0;
      axi_wready    <= 1'b0;
      axi_rvalid    <= 1'b0;
      axi_rid       <= '0;
      axi_rdata     <= '0;
      axi_rresp     <= '0;
      axi_rlast     <= 1'b0;
      axi_bvalid    <= 1'b0;
      axi_bid       <= '0;
      axi_bresp     <= '0;
    end else begin
      read_step();
      write_step();
    end
  end

  task automatic read_step();
    int index;

    // Address hold check
    if (last_arvalid && !last_arready &&
        (!axi_arvalid || last_ar != {axi_arid, axi_araddr, axi_arlen})) begin
      protocol_error("read address changed or dropped before arready");
    end
    last_arvalid = axi_arvalid;
    last_arready = axi_arready;
    last_ar      = {axi_arid, axi_araddr, axi_arlen};

    // Read address
    if (axi_arvalid && axi_arready) begin
      read_t request;
      if (axi_arlen != 8'd3) begin
        protocol_error($sformatf("arlen %0d, expected 3", axi_arlen));
      end
      if (axi_araddr[5:0] != 6'd0) begin
        protocol_error($sformatf("read address %h not aligned to a group", axi_araddr));
      end
      if (axi_arid > 6'd31) begin
        protocol_error($sformatf("read ID %0d above the 32 fill-buffer slots", axi_arid));
      end
      foreach (reads[i]) begin
        if (reads[i].id == axi_arid) begin
          protocol_error($sformatf("read ID %0d reused before its last beat", axi_arid));
        end
      end
      foreach (reads[i]) begin
        if (reads[i].address[39:6] == axi_araddr[39:6]) begin
          duplicate_fetches++;
          duplicate_groups.push_back(axi_araddr[39:6]);
          if (duplicate_fetches == 1) begin
            first_duplicate = $sformatf("group %h fetched on ID %0d while ID %0d still reads it", axi_araddr,
                                        axi_arid, reads[i].id);
          end
        end
      end
      if (open_line_writes.exists(axi_araddr[39:6]) && open_line_writes[axi_araddr[39:6]] > 0) begin
        protocol_error($sformatf("fetch of group %h while a write-through to it is outstanding",
                                 axi_araddr));
      end
      fetched_group[axi_araddr[39:6]] = 1'b1;
      request.serial      = next_serial;
      request.id          = axi_arid;
      request.address     = axi_araddr;
      request.length      = rlast_error.exists(axi_araddr[39:6]) ? axi_arlen - 1 : axi_arlen;
      request.beat        = 0;
      request.error       = read_error.exists(axi_araddr[39:6]);
      request.first_error = first_error.exists(axi_araddr[39:6]) || next_error.exists(axi_araddr[39:6]);
      next_error.delete(axi_araddr[39:6]);
      if (read_parked.exists(axi_araddr[39:6])) begin
        parked_serials.push_back(next_serial);
      end else begin
        plan_read(next_serial, request.length,
                  cycle + read_latency + (read_jitter > 0 ? next_random() % (read_jitter + 1) : 0)
                  + (read_delay.exists(axi_araddr[39:6]) ? read_delay[axi_araddr[39:6]] : 0),
                  beat_hold.exists(axi_araddr[39:6]) ? beat_hold[axi_araddr[39:6]] :
                  (random_hold > 0 ? int'(next_random() % (random_hold + 1)) : 0));
      end
      next_serial++;
      reads.push_back(request);
      fetch_count++;
      in_flight++;
      if (in_flight > peak_in_flight) begin
        peak_in_flight = in_flight;
      end
      if (first_fetch_cycle < 0) begin
        first_fetch_cycle = cycle;
      end
    end
    axi_arready <= !hold_ar;

    // Read data taken
    if (axi_rvalid && axi_rready && stray_current) begin
      stray_current = 1'b0;
    end else if (axi_rvalid && axi_rready) begin
      index = find_read(current_serial);
      reads[index].beat++;
      last_beat_cycle = cycle;
      if (reads[index].beat > reads[index].length) begin
        fetch_done_cycle[reads[index].address[39:6]] = cycle;
        reads.delete(index);
        in_flight--;
      end
      beat_plan.delete(current_edge);
      current_serial = -1;
    end

    // Beat planned for the next edge, or one held back by axi_rready
    if (current_serial < 0) begin
      longint next_edge;
      if (beat_plan.first(next_edge) && next_edge <= cycle + 1) begin
        logic [39:0] beat_address;
        index          = find_read(beat_plan[next_edge].serial);
        if (reads[index].beat != beat_plan[next_edge].beat) begin
          protocol_error("testbench: read beats planned out of order");
        end
        beat_address   = reads[index].address + 40'(reads[index].beat * 16);
        current_serial = reads[index].serial;
        current_edge   = next_edge;
        axi_rvalid    <= 1'b1;
        axi_rid       <= reads[index].id;
        axi_rdata     <= read_line(beat_address);
        axi_rresp     <= (reads[index].error || (reads[index].first_error && reads[index].beat == 0)) ?
                         RESP_SLVERR : RESP_OKAY;
        axi_rlast     <= reads[index].beat == reads[index].length;
      end else if (stray_beats > 0 && reads.size() > 0 && !stray_current) begin
        stray_beat();
      end else begin
        axi_rvalid    <= 1'b0;
        axi_rlast     <= 1'b0;
      end
    end
  endtask

  // A beat on an edge that no read has planned, with an ID above the 32
  // slots whose low bits name a read in flight
  function automatic void stray_beat();
    stray_beats--;
    stray_current = 1'b1;
    axi_rvalid   <= 1'b1;
    axi_rid      <= {1'b1, reads[next_random() % reads.size()].id[4:0]};
    axi_rdata    <= {next_random(), next_random(), next_random(), next_random()};
    axi_rresp    <= RESP_OKAY;
    axi_rlast    <= next_random() % 2 == 0;
  endfunction

  task automatic write_step();
    // Address and data hold checks
    if (last_awvalid && !last_awready &&
        (!axi_awvalid || last_aw != {axi_awid, axi_awaddr, axi_awlen})) begin
      protocol_error("write address changed or dropped before awready");
    end
    if (last_wvalid && !last_wready && (!axi_wvalid || last_w != {axi_wlast, axi_wdata})) begin
      protocol_error("write data changed or dropped before wready");
    end
    last_awvalid = axi_awvalid;
    last_awready = axi_awready;
    last_aw      = {axi_awid, axi_awaddr, axi_awlen};
    last_wvalid  = axi_wvalid;
    last_wready  = axi_wready;
    last_w       = {axi_wlast, axi_wdata};

    // Write address
    if (axi_awvalid && axi_awready) begin
      write_address_t request;
      request.id      = axi_awid;
      request.address = axi_awaddr;
      request.length  = axi_awlen;
      if (axi_awid != 6'd0) begin
        protocol_error($sformatf("write ID %0d, expected 0", axi_awid));
      end
      if (axi_awlen == 8'd0) begin
        if (axi_awaddr[3:0] != 4'd0) begin
          protocol_error($sformatf("line write address %h not aligned", axi_awaddr));
        end
        if (!open_line_writes.exists(axi_awaddr[39:6])) begin
          open_line_writes[axi_awaddr[39:6]] = 0;
        end
        open_line_writes[axi_awaddr[39:6]]++;
        if (write_groups() > peak_write_groups) begin
          peak_write_groups = write_groups();
        end
      end else if (axi_awlen == 8'd15) begin
        if (axi_awaddr[7:0] != 8'd0) begin
          protocol_error($sformatf("journal burst address %h not aligned", axi_awaddr));
        end
      end else begin
        protocol_error($sformatf("awlen %0d, expected 0 or 15", axi_awlen));
      end
      write_addresses.push_back(request);
      writes_waiting++;
      if (writes_waiting > peak_writes_waiting) begin
        peak_writes_waiting = writes_waiting;
      end
      if (writes_waiting > 16) begin
        protocol_error($sformatf("%0d writes waiting for their responses, more than 16", writes_waiting));
      end
    end
    axi_awready <= !stall();

    // Write data
    if (axi_wvalid && axi_wready) begin
      write_beat_t beat;
      beat.data = axi_wdata;
      beat.last = axi_wlast;
      write_beats.push_back(beat);
    end
    axi_wready <= !stall() && (wready_period <= 1 || (cycle % wready_period) == 0);

    // Complete bursts
    while (write_addresses.size() > 0 && write_beats.size() > write_addresses[0].length) begin
      write_address_t  request;
      write_response_t response;
      bit              failed;
      logic [127:0]    first_beat;
      request = write_addresses.pop_front();
      failed  = 1'b0;
      for (int b = 0; b <= request.length; b++) begin
        if (write_error.exists(request.address[39:4] + 36'(b))) begin
          failed = 1'b1;
        end
      end
      first_beat = write_beats[0].data;
      for (int b = 0; b <= request.length; b++) begin
        write_beat_t beat;
        beat = write_beats.pop_front();
        if (beat.last != (b == request.length)) begin
          protocol_error($sformatf("wlast on beat %0d of a burst of %0d", b, request.length + 1));
        end
        if (!failed) begin
          memory[request.address[39:4] + 36'(b)] = beat.data;
        end
      end
      if (request.length == 0) begin
        line_write_count++;
        line_write_log.push_back({request.address, first_beat});
      end else begin
        journal_burst_count++;
      end
      if (failed) begin
        write_error_count++;
      end
      response.id         = request.id;
      response.resp       = failed ? RESP_SLVERR : RESP_OKAY;
      response.due        = cycle + write_latency + (write_jitter > 0 ? next_random() % (write_jitter + 1) : 0);
      response.group      = request.address[39:6];
      response.line_write = request.length == 0;
      write_responses.push_back(response);
    end

    // Write response
    if (axi_bvalid && axi_bready) begin
      write_response_t response;
      response = write_responses.pop_front();
      writes_waiting--;
      if (response.line_write) begin
        open_line_writes[response.group]--;
      end
    end
    if (!axi_bvalid || axi_bready) begin
      if (write_responses.size() > 0 && !hold_b && write_responses[0].due <= cycle) begin
        axi_bvalid <= 1'b1;
        axi_bid    <= write_responses[0].id;
        axi_bresp  <= write_responses[0].resp;
      end else begin
        axi_bvalid <= 1'b0;
      end
    end
  endtask

endmodule
