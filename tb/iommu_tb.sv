`timescale 1ns / 1ps

module iommu_tb;

  import iommu_model_pkg::*;
  import iommu_tables_pkg::*;

  // CLOCKS AND RESETS
  real  clk_period = 1.176;
  real  pclk_period = 10.0;
  real  reset_length = 40.0;                   // minimum low time of either reset
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The APB clock starts at an odd phase so that its edges walk across the core clock.
  initial begin
    #3.3;
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  // DUT PORTS
  logic         rc_req_valid = 0;
  logic         rc_req_ready;
  logic [15:0]  rc_req_sid = 0;
  logic         rc_req_pasid_valid = 0;
  logic [19:0]  rc_req_pasid = 0;
  logic [63:0]  rc_req_iova = 0;
  logic         rc_req_read = 0;
  logic         rc_req_write = 0;
  logic         rc_req_exec = 0;
  logic         rc_req_priv = 0;
  logic [7:0]   rc_req_tag = 0;
  logic         rc_cpl_valid;
  logic         rc_cpl_ready = 0;
  logic [7:0]   rc_cpl_tag;
  logic [39:0]  rc_cpl_page;
  logic         rc_cpl_read;
  logic         rc_cpl_write;
  logic         rc_cpl_exec;
  logic [1:0]   rc_cpl_size;
  logic         rc_cpl_fault;
  logic [7:0]   rc_cpl_fault_reason;
  logic [15:0]  rc_cpl_did;
  logic         rc_cpl_nested;
  logic         rc_prq_valid = 0;
  logic         rc_prq_ready;
  logic [15:0]  rc_prq_sid = 0;
  logic         rc_prq_pasid_valid = 0;
  logic [19:0]  rc_prq_pasid = 0;
  logic [51:0]  rc_prq_addr = 0;
  logic         rc_prq_read = 0;
  logic         rc_prq_write = 0;
  logic         rc_prq_exec = 0;
  logic         rc_prq_priv = 0;
  logic         rc_prq_last = 0;
  logic [8:0]   rc_prq_group = 0;
  logic         rc_inv_valid;
  logic         rc_inv_ready = 0;
  logic [127:0] rc_inv_desc;
  logic         rc_inv_done = 0;
  logic         axi_arvalid;
  logic         axi_arready = 0;
  logic [51:0]  axi_araddr;
  logic [4:0]   axi_arid;
  logic         axi_arlock;
  logic         axi_rvalid = 0;
  logic         axi_rready;
  logic [4:0]   axi_rid = 0;
  logic [255:0] axi_rdata = 0;
  logic [1:0]   axi_rresp = 0;
  logic         axi_awvalid;
  logic         axi_awready = 0;
  logic [51:0]  axi_awaddr;
  logic [4:0]   axi_awid;
  logic         axi_awlock;
  logic         axi_wvalid;
  logic         axi_wready = 0;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_bvalid = 0;
  logic         axi_bready;
  logic [4:0]   axi_bid = 0;
  logic [1:0]   axi_bresp = 0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic [11:0]  apb_paddr = 0;
  logic         apb_pwrite = 0;
  logic [31:0]  apb_pwdata = 0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         scan_en = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  iommu dut (.*);

  // MODELS
  memory_image       memory = new();
  register_model     registers = new();
  translation_model  model = new(memory, registers);
  invalidation_model queue_model = new(registers);
  page_request_model page_model = new(registers);
  table_builder      tables = new(memory);

  // RUN CONTROL
  string  test_name = "workload";
  longint cycle;                               // core negedges since time 0
  longint cycle_limit = 60000;                 // cycles from the start of the test
  longint test_start;
  int     failures;
  int     slots;
  bit     trace;                               // +trace prints every transfer

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL at %0.1f ns, cycle %0d: %s", $realtime, cycle, text);
    if (failures >= 5)
      $finish;
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // Bench-side ready and latency choices
  localparam int MODE_ALWAYS = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_HOLD   = 2;

  int  cpl_mode = MODE_ALWAYS;
  int  inv_mode = MODE_ALWAYS;
  int  ar_mode = MODE_ALWAYS;
  int  aw_mode = MODE_ALWAYS;
  int  w_mode = MODE_ALWAYS;
  int  read_latency_min = 16;
  int  read_latency_max = 16;
  bit  read_reorder;                           // return across IDs in any order
  int  write_latency_min = 2;
  int  write_latency_max = 2;
  int  done_delay_max = 0;
  bit  done_hold;
  int  ready_percent = 70;

  function automatic bit choose(int mode);
    if (mode == MODE_ALWAYS)
      return 1;
    if (mode == MODE_HOLD)
      return 0;
    return $urandom_range(99) < ready_percent;
  endfunction

  // RESET TRACKING
  realtime core_rise_time = -1000;
  realtime apb_rise_time = -1000;

  // ROOT-COMPLEX REQUESTER
  typedef struct {
    request_t request;
    longint   accepted;
    longint   first_valid;
    longint   floor;
    int       serial;
  } outstanding_t;

  typedef struct {
    request_t    request;
    completion_t completion;
    longint      accepted;
    longint      first_valid;
    longint      taken;
  } finished_t;

  request_t     send_queue[$];
  outstanding_t outstanding[bit [7:0]];
  finished_t    finished[$];
  bit           presenting_request;
  request_t     current_request;
  bit [7:0]     next_tag;
  bit           request_ready_before;
  int           accepted_count;
  int           taken_count;
  int           serial_count;
  longint       last_take = 0;
  int           latency_limit = 0;             // cycles from acceptance to take, 0 for none
  longint       change_floor = -1;             // first cycle of a table change not yet invalidated
  longint       last_accepted = -1;

  // COMPLETER STABILITY
  bit           cpl_held;
  completion_t  cpl_last;
  bit [7:0]     cpl_last_tag;

  // PAGE REQUESTS
  page_request_t prq_queue[$];
  bit            presenting_page;
  page_request_t current_page;
  int            prq_accepted;

  // FORWARDED INVALIDATIONS
  typedef struct {
    bit [127:0] desc;
    bit         from_queue;
    int         descriptor;                    // index into descriptors for queue forwards
  } forwarded_t;

  forwarded_t   inv_records[$];
  longint       done_due[$];
  int           inv_done_count;
  int           queue_forwards_done;
  bit           inv_held;
  bit [127:0]   inv_last;

  // IOTLB OF THE ROOT COMPLEX
  typedef struct {
    request_t    request;
    completion_t completion;
  } iotlb_t;

  iotlb_t       iotlb[$];

  // INVALIDATION QUEUE RECORDS
  typedef struct {
    int         kind;
    bit [1:0]   granularity;
    bit [15:0]  did;
    bit [19:0]  pasid;
    bit [63:0]  address;
    bit [5:0]   mask;
    longint     fetched;
    longint     shown;
  } descriptor_t;

  descriptor_t  descriptors[$];
  int           queue_forward_index[$];        // descriptors index of each expected queue forward
  int           queue_forwards_fetched;
  bit           fetch_outstanding;
  longint       fetch_issued;
  int           descriptors_fetched;
  bit           held_fetch[bit [46:0]];        // descriptor beats that memory holds back

  typedef struct {
    bit         active;
    bit         sw;
    bit         fi;
    bit [63:0]  status_address;
    bit [31:0]  status_data;
    longint     issued;
    int         queue_forwards;
    int         inv_shown;
    int         snapshot[$];
    bit         written;
  } wait_t;

  wait_t        wait_state;
  int           waits_done;
  int           waits_queued;
  bit           iwc_loose;
  bit           iqe_loose;                     // IQE may be set without a fetch

  // AXI MEMORY
  typedef struct {
    bit [4:0]   id;
    bit [51:0]  address;
    bit         lock;
    longint     issued;
    longint     due;
  } read_t;

  typedef struct {
    bit [4:0]   id;
    bit [51:0]  address;
    bit         lock;
  } address_t;

  typedef struct {
    bit [255:0] data;
    bit [31:0]  strobe;
  } data_t;

  typedef struct {
    bit [4:0]   id;
    bit [1:0]   resp;
    longint     due;
    int         kind;
  } response_t;

  read_t        reads[$];
  address_t     write_addresses[$];
  data_t        write_data[$];
  response_t    responses[$];
  bit           presenting_read;
  read_t        current_read;
  bit           presenting_response;
  response_t    current_response;
  int           id_busy[32];
  bit           monitor_valid[32];
  bit [46:0]    monitor_beat[32];
  bit [255:0]   monitor_data[32];              // beat in memory at the exclusive read
  bit           exclusive_support = 1;
  int           slot_reads;
  bit           ar_held;
  bit [57:0]    ar_last;
  bit           aw_held;
  bit [57:0]    aw_last;
  bit           w_held;
  bit [287:0]   w_last;
  int           aw_alone;                      // cycles AW waited with no write data offered
  int           flag_writes;
  int           flag_write_failures;
  bit [4:0]     slot_write_ids[$];             // AW IDs of slot writes in order
  int           aw_beats;                      // handshakes on AW, W and B
  int           w_beats;
  int           b_beats;
  int           writes_open[32];               // AW handshakes not yet answered on B, by ID
  int           stray_responses;               // B for an ID with no write open
  bit [31:0]    held_ids;                      // memory holds back reads of these IDs
  bit           held_beats[bit [46:0]];        // and reads of these beats
  int           id_reads[32];
  int           id_structure_reads[32];        // root, context, directory and PASID reads
  longint       beat_returned[bit [46:0]];     // R handshake of the last read of each beat
  bit [46:0]    watched_beat;                  // AR of this beat by the slot under test is counted
  int           watched_offers;                // cycles with ARVALID for it
  int           watched_issues;
  longint       watched_issued_at;
  int           prompt_beats[4];               // R in the cycle after AR: structure, entry fill, paging, fetch

  // Agent that writes a beat right after a chosen exclusive read
  localparam int AGENT_SAME = 1;
  localparam int AGENT_CLEAR_PRESENT = 2;
  localparam int AGENT_SET_FLAGS = 3;
  localparam int AGENT_CLEAR_AFTER_READ = 4;   // clears P once the plain read of the beat returns
  int           agent_action[bit [48:0]];
  int           agent_count[bit [48:0]];
  bit [255:0]   frozen_beats[bit [46:0]];      // reads of these beats return the data stored here

  // APB MASTER
  typedef struct {
    bit         write;
    bit [11:0]  address;
    bit [31:0]  data;
    bit         check;
  } apb_command_t;

  apb_command_t apb_queue[$];
  int           apb_phase;                     // 0 idle, 1 setup, 2 access, 3 ending
  apb_command_t apb_current;
  realtime      apb_start_time;
  int           apb_completed;
  int           apb_lost;
  bit [31:0]    apb_last_data;
  bit           apb_last_error;
  int           apb_cycles;
  bit           apb_checks_on = 1;

  // IRQ CHECK
  bit           irq_expected_before;
  int           irq_stable_count;
  int           presetn_low_count;
  int           presetn_high_count;
  bit           irq_check_on = 1;

  // ==========================================================================
  // CORE-SIDE CHECKS AND MODELS
  // ==========================================================================

  function automatic bit in_range(bit [63:0] iova, bit [63:0] address, bit [5:0] mask);
    bit [51:0] page = iova[63:12];
    bit [51:0] base = address[63:12] & ~((52'd1 << mask) - 1);
    return page >= base && page < base + (52'd1 << mask);
  endfunction

  function automatic bit ranges_overlap(bit [63:0] iova, bit [1:0] size, bit [63:0] address,
                                        bit [5:0] mask);
    bit [51:0] first = iova[63:12] & ~((52'd1 << (9 * size)) - 1);
    bit [51:0] last = first + (52'd1 << (9 * size)) - 1;
    bit [51:0] base = address[63:12] & ~((52'd1 << mask) - 1);
    bit [51:0] top = base + (52'd1 << mask) - 1;
    return first <= top && base <= last;
  endfunction

  function automatic bit [19:0] effective_pasid(request_t r);
    return r.pasid_valid ? r.pasid : 20'h0;
  endfunction

  // Whether a descriptor certainly restarts a walk of this request
  function automatic bit covers(descriptor_t d, request_t r, completion_t c);
    case (d.kind)
      1, 7:    return 1;
      2: begin
        if (d.granularity == 1)
          return 1;
        if (d.did != c.did)
          return 0;
        if (d.granularity == 2)
          return 1;
        return c.nested || in_range(r.iova, d.address, d.mask);
      end
      6: begin
        if (d.did != c.did || d.pasid != effective_pasid(r))
          return 0;
        return d.granularity != 1 || in_range(r.iova, d.address, d.mask);
      end
      default: return 0;
    endcase
  endfunction

  function automatic void apply_to_iotlb(bit [127:0] desc);
    int        kind = int'(desc[3:0]);
    bit [1:0]  granularity = desc[5:4];
    bit [15:0] did = desc[31:16];
    bit [19:0] pasid = desc[51:32];
    bit [5:0]  mask = desc[69:64];
    bit [63:0] address = {desc[127:76], 12'h000};
    iotlb_t    kept[$];
    foreach (iotlb[i]) begin
      completion_t c = iotlb[i].completion;
      bit          drop = 0;
      if (kind == 2) begin
        if (granularity == 1)
          drop = 1;
        else if (granularity == 2)
          drop = c.did == did;
        else if (granularity == 3)
          drop = c.did == did && (c.nested || ranges_overlap(iotlb[i].request.iova, c.size, address, mask));
      end else if (kind == 6) begin
        drop = c.did == did && effective_pasid(iotlb[i].request) == pasid &&
               (granularity != 1 || ranges_overlap(iotlb[i].request.iova, c.size, address, mask));
      end
      if (!drop)
        kept.push_back(iotlb[i]);
    end
    iotlb = kept;
  endfunction

  function automatic void check_iotlb();
    model.assume_flags_set = 1;
    foreach (iotlb[i]) begin
      completion_t now = model.translate(iotlb[i].request, cycle);
      completion_t held = iotlb[i].completion;
      if (now.fault || now.page != held.page || now.size != held.size || now.did != held.did ||
          (held.read && !now.read) || (held.write && !now.write) || (held.exec && !now.exec))
        fail($sformatf("stale IOTLB entry after a completed wait: %s holds %s, tables give %s",
                       request_text(iotlb[i].request), completion_text(held), completion_text(now)));
    end
    model.assume_flags_set = 0;
  endfunction

  function automatic void accept_request(request_t r);
    outstanding_t o;
    int busy = outstanding.num();
    if (slots > 0 && busy >= slots)
      fail($sformatf("request accepted with %0d of %0d slots busy", busy, slots));
    if (trace)
      note($sformatf("accept %s", request_text(r)));
    o.request = r;
    o.accepted = cycle;
    o.first_valid = -1;
    o.floor = change_floor >= 0 ? (change_floor - 1 < cycle ? change_floor - 1 : cycle) : cycle;
    o.serial = serial_count++;
    outstanding[r.tag] = o;
    accepted_count++;
    last_accepted = cycle;
  endfunction

  // The flag must be in the entry now, or in a version written since the
  // request was accepted that a later table change replaced.
  function automatic bit flag_seen(bit [48:0] word, bit [63:0] flag, longint since);
    if (memory.current.exists(word) && (memory.current[word] & flag) != 0)
      return 1;
    if (!memory.history.exists(word))
      return 0;
    foreach (memory.history[word][i])
      if (memory.history[word][i].stamp >= since && (memory.history[word][i].value & flag) != 0)
        return 1;
    return 0;
  endfunction

  // A completion must equal the model's walk over the tables at some time inside
  // its window. The window opens at acceptance, or earlier while a table change
  // waits for its invalidation, and never before a covering descriptor that the
  // walk must have seen.
  function automatic void take_completion(completion_t seen);
    outstanding_t o;
    longint       low;
    longint       at;
    completion_t  expected;
    completion_t  first_expected;
    bit           matched = 0;
    finished_t    f;

    if (!outstanding.exists(rc_cpl_tag)) begin
      fail($sformatf("completion for tag %02h that is not outstanding", rc_cpl_tag));
      return;
    end
    o = outstanding[rc_cpl_tag];
    if (trace)
      note($sformatf("complete tag %02h %s", rc_cpl_tag, completion_text(seen)));
    low = o.floor;
    foreach (descriptors[i])
      if (descriptors[i].fetched > low && covers(descriptors[i], o.request, seen) &&
          (o.accepted > descriptors[i].fetched || (descriptors[i].shown >= 0 && cycle >= descriptors[i].shown)))
        low = descriptors[i].fetched;

    at = cycle;
    for (int step = 0; step < 64; step++) begin
      longint latest = -1;
      expected = model.translate(o.request, at);
      if (step == 0)
        first_expected = expected;
      if (completion_equal(expected, seen)) begin
        matched = 1;
        break;
      end
      foreach (model.touched[i]) begin
        longint change = memory.last_change(model.touched[i], low, at);
        if (change > latest)
          latest = change;
      end
      if (latest < 0)
        break;
      at = latest - 1;
    end

    if (!matched) begin
      fail($sformatf("completion mismatch for %s: seen %s, expected %s", request_text(o.request),
                     completion_text(seen), completion_text(first_expected)));
    end else if (!seen.fault) begin
      foreach (model.accessed_words[i])
        if (!flag_seen(model.accessed_words[i], FL_A, o.accepted))
          fail($sformatf("Accessed flag not set at %013h after %s", {model.accessed_words[i], 3'b0},
                         request_text(o.request)));
      if (model.dirty_needed && !flag_seen(model.dirty_word, FL_D, o.accepted))
        fail($sformatf("Dirty flag not set at %013h after %s", {model.dirty_word, 3'b0}, request_text(o.request)));
      iotlb.push_back('{request: o.request, completion: seen});
    end

    if (latency_limit > 0 && cycle - o.accepted > latency_limit)
      fail($sformatf("completion of %s took %0d cycles, limit %0d", request_text(o.request),
                     cycle - o.accepted, latency_limit));

    f.request = o.request;
    f.completion = seen;
    f.accepted = o.accepted;
    f.first_valid = o.first_valid;
    f.taken = cycle;
    finished.push_back(f);
    outstanding.delete(rc_cpl_tag);
    taken_count++;
    last_take = cycle;
  endfunction

  function automatic bit free_tag(output bit [7:0] tag);
    for (int i = 0; i < 256; i++) begin
      bit [7:0] t = next_tag + 8'(i);
      if (!outstanding.exists(t)) begin
        tag = t;
        next_tag = t + 1;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void requester_step();
    bit ready = rc_req_ready;
    if (ready && request_ready_before)
      fail("rc_req_ready high in two consecutive cycles");
    request_ready_before = ready;

    if (!presenting_request && send_queue.size() > 0) begin
      bit [7:0] tag;
      if (free_tag(tag)) begin
        current_request = send_queue.pop_front();
        current_request.tag = tag;
        presenting_request = 1;
      end
    end
    rc_req_valid = presenting_request;
    rc_req_sid = current_request.sid;
    rc_req_pasid_valid = current_request.pasid_valid;
    rc_req_pasid = current_request.pasid;
    rc_req_iova = current_request.iova;
    rc_req_read = current_request.read;
    rc_req_write = current_request.write;
    rc_req_exec = current_request.exec;
    rc_req_priv = current_request.priv;
    rc_req_tag = current_request.tag;
    if (presenting_request && ready) begin
      accept_request(current_request);
      presenting_request = 0;
    end
  endfunction

  function automatic void completer_step();
    bit          ready = choose(cpl_mode);
    completion_t seen;
    seen.fault = rc_cpl_fault;
    seen.reason = rc_cpl_fault_reason;
    seen.page = rc_cpl_page;
    seen.read = rc_cpl_read;
    seen.write = rc_cpl_write;
    seen.exec = rc_cpl_exec;
    seen.size = rc_cpl_size;
    seen.did = rc_cpl_did;
    seen.nested = rc_cpl_nested;
    if (cpl_held && (!rc_cpl_valid || rc_cpl_tag != cpl_last_tag || !completion_equal(seen, cpl_last)))
      fail("rc_cpl changed or dropped while valid and not ready");
    rc_cpl_ready = ready;
    cpl_held = 0;
    if (!rc_cpl_valid)
      return;
    if (outstanding.exists(rc_cpl_tag) && outstanding[rc_cpl_tag].first_valid < 0)
      outstanding[rc_cpl_tag].first_valid = cycle;
    if (ready) begin
      take_completion(seen);
    end else begin
      cpl_held = 1;
      cpl_last = seen;
      cpl_last_tag = rc_cpl_tag;
    end
  endfunction

  function automatic void page_request_step();
    if (!presenting_page && prq_queue.size() > 0) begin
      current_page = prq_queue.pop_front();
      presenting_page = 1;
    end
    rc_prq_valid = presenting_page;
    rc_prq_sid = current_page.sid;
    rc_prq_pasid_valid = current_page.pasid_valid;
    rc_prq_pasid = current_page.pasid;
    rc_prq_addr = current_page.address;
    rc_prq_read = current_page.read;
    rc_prq_write = current_page.write;
    rc_prq_exec = current_page.exec;
    rc_prq_priv = current_page.priv;
    rc_prq_last = current_page.last;
    rc_prq_group = current_page.group;
    if (presenting_page && rc_prq_ready) begin
      page_model.accept(current_page);
      prq_accepted++;
      presenting_page = 0;
    end
  endfunction

  function automatic void forwarded_shown(bit [127:0] desc);
    if (queue_model.forwards.size() > 0 && desc == queue_model.forwards[0]) begin
      int index = queue_forward_index[0];
      longint fetched = descriptors[index].fetched;
      if (descriptors[index].shown < 0)
        descriptors[index].shown = cycle;
      foreach (outstanding[tag])
        if (outstanding[tag].first_valid >= 0 && outstanding[tag].first_valid < fetched)
          fail($sformatf("descriptor %032h presented before the completion of tag %02h, produced before its fetch",
                         desc, tag));
    end
  endfunction

  function automatic void forwarded_taken(bit [127:0] desc);
    forwarded_t record;
    record.desc = desc;
    if (queue_model.forwards.size() > 0 && desc == queue_model.forwards[0]) begin
      void'(queue_model.forwards.pop_front());
      record.from_queue = 1;
      record.descriptor = queue_forward_index.pop_front();
      apply_to_iotlb(desc);
    end else if (page_model.responses.size() > 0 && desc == page_model.responses[0]) begin
      void'(page_model.responses.pop_front());
      record.from_queue = 0;
    end else begin
      fail($sformatf("unexpected forwarded descriptor %032h (queue expects %0s, page groups expect %0s)", desc,
                     queue_model.forwards.size() ? $sformatf("%032h", queue_model.forwards[0]) : "none",
                     page_model.responses.size() ? $sformatf("%032h", page_model.responses[0]) : "none"));
      return;
    end
    inv_records.push_back(record);
    done_due.push_back(cycle + longint'($urandom_range(done_delay_max)));
  endfunction

  function automatic void invalidation_step();
    bit ready = choose(inv_mode);
    if (inv_held && (!rc_inv_valid || rc_inv_desc != inv_last))
      fail("rc_inv changed or dropped while valid and not ready");
    rc_inv_ready = ready;
    if (rc_inv_valid) begin
      if (!inv_held)
        forwarded_shown(rc_inv_desc);
      if (ready)
        forwarded_taken(rc_inv_desc);
    end
    inv_held = rc_inv_valid && !ready;
    inv_last = rc_inv_desc;

    rc_inv_done = 0;
    if (!done_hold && done_due.size() > 0 && done_due[0] <= cycle) begin
      void'(done_due.pop_front());
      rc_inv_done = 1;
      if (inv_records[inv_done_count].from_queue)
        queue_forwards_done++;
      inv_done_count++;
    end
  endfunction

  // INVALIDATION QUEUE FETCHES
  function automatic void descriptor_fetched(bit [255:0] data, bit [1:0] resp);
    int          kind = queue_model.fetched(data, resp);
    descriptor_t d;
    fetch_outstanding = 0;
    if (kind == 0)
      return;
    descriptors_fetched++;
    d.kind = kind;
    d.granularity = data[5:4];
    d.did = data[31:16];
    d.pasid = data[51:32];
    d.mask = data[69:64];
    d.address = {data[127:76], 12'h000};
    d.fetched = cycle;
    d.shown = -1;
    descriptors.push_back(d);
    if (kind inside {2, 3, 6, 8, 9}) begin
      queue_forward_index.push_back(descriptors.size() - 1);
      queue_forwards_fetched++;
    end
    if (kind == 5) begin
      wait_state.active = 1;
      wait_state.written = 0;
      wait_state.fi = data[4];
      wait_state.sw = data[5];
      wait_state.status_data = data[63:32];
      wait_state.status_address = {data[127:66], 2'b00};
      wait_state.issued = fetch_issued;
      wait_state.queue_forwards = queue_forwards_fetched;
      wait_state.inv_shown = inv_records.size();
      wait_state.snapshot.delete();
      foreach (outstanding[tag])
        if (outstanding[tag].accepted < fetch_issued)
          wait_state.snapshot.push_back(outstanding[tag].serial);
      if (!wait_state.sw && !wait_state.fi)
        complete_wait();
    end else begin
      queue_model.advance();
    end
  endfunction

  function automatic void check_wait_order();
    foreach (wait_state.snapshot[i])
      foreach (outstanding[tag])
        if (outstanding[tag].serial == wait_state.snapshot[i])
          fail($sformatf("wait completed before the completion of tag %02h, busy at its fetch, was taken", tag));
    if (queue_forwards_done < wait_state.queue_forwards)
      fail($sformatf("wait completed with %0d of %0d older forwarded descriptors done", queue_forwards_done,
                     wait_state.queue_forwards));
    if (inv_done_count < wait_state.inv_shown)
      fail("wait completed before an older page group response was done");
  endfunction

  function automatic void complete_wait();
    wait_state.active = 0;
    queue_model.advance();
    waits_done++;
    check_iotlb();
  endfunction

  // AXI READS
  function automatic bit [1:0] read_response(read_t r);
    bit [46:0] beat = r.address[51:5];
    if (memory.read_error.exists(beat))
      return memory.read_error[beat];
    if (r.lock && memory.exclusive_read_error.exists(beat))
      return memory.exclusive_read_error[beat];
    if (r.lock && exclusive_support)
      return 2'b01;
    return 2'b00;
  endfunction

  function automatic void read_issued(bit [4:0] id, bit [51:0] address, bit lock);
    read_t r;
    if (trace)
      note($sformatf("AR id %0d %013h lock %0d", id, address, lock));
    if (address[4:0] != 0)
      fail($sformatf("unaligned read %013h", address));
    // A latency of one cycle puts RVALID in the cycle after the AR handshake,
    // and none would put it in the handshake cycle, which AXI forbids.
    if (read_latency_min < 1 || read_latency_max < read_latency_min)
      fail($sformatf("read latency %0d to %0d cycles, the memory needs at least one", read_latency_min,
                     read_latency_max));
    if (id == 31) begin
      bit allowed = queue_model.fetch_allowed();
      if (lock)
        fail("exclusive descriptor fetch");
      if (fetch_outstanding)
        fail("second descriptor fetch outstanding");
      if (wait_state.active)
        fail("descriptor fetched before the wait ahead of it completed");
      if (!allowed)
        fail($sformatf("descriptor fetch at %013h with QIES %0d IQE %0d IQH %0d IQT %0d", address, registers.qies,
                       registers.iqe, registers.iqh, registers.iqt));
      else if (address != queue_model.head_address())
        fail($sformatf("descriptor fetch at %013h, head is at %013h", address, queue_model.head_address()));
      fetch_outstanding = 1;
      fetch_issued = cycle;
    end else if (slots == 0 || id >= slots) begin
      fail($sformatf("read with ID %0d, which is no slot", id));
    end else begin
      if (id_busy[id] != 0)
        fail($sformatf("slot %0d issued a read with an access outstanding", id));
      if (lock && memory.kind_of(address) != KIND_FIRST)
        fail($sformatf("exclusive read of %013h, not a first-level table", address));
      id_busy[id]++;
      slot_reads++;
      id_reads[id]++;
      if (memory.kind_of(address) inside {KIND_ROOT, KIND_CONTEXT, KIND_DIRECTORY, KIND_PASID})
        id_structure_reads[id]++;
      if (counting_fills)
        count_fill(address);
    end
    r.id = id;
    r.address = address;
    r.lock = lock;
    r.issued = cycle;
    r.due = cycle + longint'($urandom_range(read_latency_max, read_latency_min));
    reads.push_back(r);
  endfunction

  function automatic int beat_class(read_t r);
    if (r.id == 31)
      return 3;
    case (memory.kind_of(r.address))
      KIND_CONTEXT, KIND_PASID: return 1;
      KIND_FIRST, KIND_SECOND:  return 2;
      default:                  return 0;
    endcase
  endfunction

  function automatic int pick_read();
    int choices[$];
    foreach (reads[i]) begin
      bit older_same_id = 0;
      if (reads[i].due > cycle)
        continue;
      for (int j = 0; j < i; j++)
        if (reads[j].id == reads[i].id)
          older_same_id = 1;
      if (older_same_id)
        continue;
      if (reads[i].id == 31 && held_fetch.exists(reads[i].address[51:5]))
        continue;
      if (held_ids[reads[i].id] || held_beats.exists(reads[i].address[51:5]))
        continue;
      if (!read_reorder)
        return i;
      choices.push_back(i);
    end
    if (choices.size() == 0)
      return -1;
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  function automatic void read_returned(read_t r, bit [255:0] data, bit [1:0] resp);
    bit [46:0] beat = r.address[51:5];
    beat_returned[beat] = cycle;
    if (trace)
      note($sformatf("R id %0d %013h resp %0d", r.id, r.address, resp));
    if (r.id == 31) begin
      descriptor_fetched(data, resp);
      return;
    end
    id_busy[r.id]--;
    if (r.lock && resp == 2'b01) begin
      monitor_valid[r.id] = 1;
      monitor_beat[r.id] = beat;
      monitor_data[r.id] = memory.read_beat(beat);
    end

    // another agent clears the entry between the plain read and the exclusive read
    if (!r.lock) begin
      for (int lane = 0; lane < 4; lane++) begin
        bit [48:0] w = {beat, 2'(lane)};
        if (agent_count.exists(w) && agent_count[w] > 0 && agent_action[w] == AGENT_CLEAR_AFTER_READ) begin
          bit [63:0] value = memory.read({w, 3'b0});
          agent_count[w]--;
          value[0] = 0;
          memory.write({w, 3'b0}, value, cycle);
          break_monitors(beat);
          note($sformatf("agent clears P at %013h after the plain read", {w, 3'b0}));
        end
      end
    end

    // another agent writes the beat after the exclusive read
    if (r.lock) begin
      bit [48:0] word = r.address[51:3];
      for (int lane = 0; lane < 4; lane++) begin
        bit [48:0] w = {beat, 2'(lane)};
        if (agent_count.exists(w) && agent_count[w] > 0) begin
          bit [63:0] value = memory.read({w, 3'b0});
          agent_count[w]--;
          case (agent_action[w])
            AGENT_CLEAR_PRESENT: value[0] = 0;
            AGENT_SET_FLAGS:     value[6:5] = 2'b11;
            default: ;
          endcase
          memory.current.delete(w);
          memory.write({w, 3'b0}, value, cycle);
          break_monitors(beat);
          note($sformatf("agent writes %013h with %016h", {w, 3'b0}, value));
        end
      end
    end
  endfunction

  // Software table writes come from another agent, so every monitor is broken
  function automatic void break_all_monitors();
    for (int i = 0; i < 32; i++)
      monitor_valid[i] = 0;
  endfunction

  function automatic void break_monitors(bit [46:0] beat);
    for (int i = 0; i < 32; i++)
      if (monitor_beat[i] == beat)
        monitor_valid[i] = 0;
  endfunction

  // AXI WRITES
  function automatic void flag_write(address_t a, data_t d, output bit [1:0] resp);
    bit [46:0] beat = a.address[51:5];
    int        lane = -1;
    bit        exclusive_ok;
    bit [63:0] old_entry;
    bit [63:0] new_entry;
    bit [51:0] address;
    resp = 2'b00;
    if (!a.lock)
      fail($sformatf("slot %0d write without AWLOCK", a.id));
    for (int i = 0; i < 4; i++)
      if (d.strobe == (32'hFF << (i * 8)))
        lane = i;
    if (lane < 0) begin
      fail($sformatf("slot %0d write with strobes %08h, not one 8-byte lane", a.id, d.strobe));
      return;
    end
    address = {beat, 2'(lane), 3'b000};
    if (memory.kind_of(address) != KIND_FIRST)
      fail($sformatf("slot %0d writes %013h, not a first-level table", a.id, address));
    if (!exclusive_support)
      fail("Accessed or Dirty write with no exclusive monitor in memory");
    if (memory.write_error.exists(beat)) begin
      resp = memory.write_error[beat];
      return;
    end
    // A monitor also breaks when the entry was written behind it, as by a
    // table change that did not clear it.
    exclusive_ok = exclusive_support && monitor_valid[a.id] && monitor_beat[a.id] == beat &&
                   memory.read(address) == monitor_data[a.id][lane*64 +: 64];
    monitor_valid[a.id] = 0;
    if (!exclusive_ok) begin
      flag_write_failures++;
      return;
    end
    old_entry = memory.read(address);
    new_entry = d.data[lane*64 +: 64];
    if ((new_entry & ~old_entry) & ~64'h60)
      fail($sformatf("flag write at %013h sets more than A and D: %016h over %016h", address, new_entry, old_entry));
    if (old_entry & ~new_entry)
      fail($sformatf("flag write at %013h clears bits: %016h over %016h", address, new_entry, old_entry));
    if (new_entry == old_entry)
      fail($sformatf("flag write at %013h changes nothing (%016h)", address, new_entry));
    if (!old_entry[0])
      fail($sformatf("flag write at %013h to an entry that is not present", address));
    if (new_entry[6] && !old_entry[6] && memory.level_of(address) != 1 && !old_entry[7])
      fail($sformatf("Dirty set at %013h, not a leaf", address));
    memory.write(address, new_entry, cycle);
    break_monitors(beat);
    flag_writes++;
    resp = 2'b01;
  endfunction

  function automatic void write_paired(address_t a, data_t d);
    response_t r;
    bit [46:0] beat = a.address[51:5];
    if (trace)
      note($sformatf("W id %0d %013h lock %0d strobe %08h", a.id, a.address, a.lock, d.strobe));
    r.id = a.id;
    r.resp = 2'b00;
    r.kind = 0;
    r.due = cycle + longint'($urandom_range(write_latency_max, write_latency_min));
    if (a.address[4:0] != 0)
      fail($sformatf("unaligned write %013h", a.address));
    if (a.id == 30) begin
      if (a.lock)
        fail("exclusive page request write");
      if (page_model.issued >= page_model.waiting.size()) begin
        fail($sformatf("page request write at %013h with no page request waiting", a.address));
      end else begin
        if (a.address != page_model.next_address())
          fail($sformatf("page request written at %013h, expected %013h", a.address, page_model.next_address()));
        if (d.strobe != 32'hFFFF_FFFF)
          fail($sformatf("page request write strobes %08h", d.strobe));
        if (d.data != page_model.next_descriptor())
          fail($sformatf("page request descriptor %064h, expected %064h", d.data, page_model.next_descriptor()));
        page_model.issued++;
      end
      if (memory.write_error.exists(beat))
        r.resp = memory.write_error[beat];
      else
        memory.write_beat(beat, d.data, d.strobe, cycle);
      break_monitors(beat);
      r.kind = 30;
    end else if (a.id == 31) begin
      bit [31:0] strobe = 32'hF << (wait_state.status_address[4:2] * 4);
      if (a.lock)
        fail("exclusive wait status write");
      if (!wait_state.active || !wait_state.sw || wait_state.written) begin
        fail($sformatf("status write at %013h with no wait that asks for one", a.address));
      end else begin
        if (a.address != {wait_state.status_address[51:5], 5'b0} || d.strobe != strobe ||
            d.data[wait_state.status_address[4:2]*32 +: 32] != wait_state.status_data)
          fail($sformatf("status write at %013h strobes %08h, expected %08h at %013h strobes %08h", a.address,
                         d.strobe, wait_state.status_data, wait_state.status_address, strobe));
        check_wait_order();
        wait_state.written = 1;
      end
      if (memory.write_error.exists(beat))
        r.resp = memory.write_error[beat];
      else
        memory.write_beat(beat, d.data, d.strobe, cycle);
      break_monitors(beat);
      r.kind = 31;
    end else if (slots > 0 && a.id < slots) begin
      flag_write(a, d, r.resp);
      r.kind = 1;
    end else begin
      fail($sformatf("write with ID %0d", a.id));
    end
    responses.push_back(r);
  endfunction

  function automatic void response_taken(response_t r);
    if (r.kind == 1) begin
      id_busy[r.id]--;
    end else if (r.kind == 30) begin
      if (page_model.issued > 0)
        page_model.responded(r.resp);
    end else if (r.kind == 31 && wait_state.active && wait_state.written) begin
      if (r.resp[1]) begin
        registers.wse = 1;
        iwc_loose = wait_state.fi;
      end else if (wait_state.fi) begin
        registers.iwc = 1;
      end
      complete_wait();
    end
  endfunction

  function automatic void axi_step();
    bit ar_ready = choose(ar_mode);
    bit aw_ready = choose(aw_mode);
    bit w_ready = choose(w_mode);

    // HANDSHAKE RULES
    if (ar_held && (!axi_arvalid || {axi_araddr, axi_arid, axi_arlock} != ar_last))
      fail("AR changed or dropped while valid and not ready");
    if (aw_held && (!axi_awvalid || {axi_awaddr, axi_awid, axi_awlock} != aw_last))
      fail("AW changed or dropped while valid and not ready");
    if (w_held && (!axi_wvalid || {axi_wdata, axi_wstrb} != w_last))
      fail("W changed or dropped while valid and not ready");
    ar_held = axi_arvalid && !ar_ready;
    ar_last = {axi_araddr, axi_arid, axi_arlock};
    aw_held = axi_awvalid && !aw_ready;
    aw_last = {axi_awaddr, axi_awid, axi_awlock};
    w_held = axi_wvalid && !w_ready;
    w_last = {axi_wdata, axi_wstrb};
    aw_alone = axi_awvalid && !aw_ready && !axi_wvalid && write_data.size() == 0 ? aw_alone + 1 : 0;
    if (aw_alone > 4)
      fail("write data held back while AW waits for AWREADY");

    // AR
    axi_arready = ar_ready;
    if (axi_arvalid && axi_arid == 5'(blocked) && axi_araddr[51:5] == watched_beat) begin
      watched_offers++;
      if (ar_ready) begin
        watched_issues++;
        watched_issued_at = cycle;
      end
    end
    if (axi_arvalid && ar_ready)
      read_issued(axi_arid, axi_araddr, axi_arlock);

    // R
    if (!presenting_read) begin
      int i = pick_read();
      if (i >= 0) begin
        current_read = reads[i];
        reads.delete(i);
        presenting_read = 1;
        if (cycle == current_read.issued + 1)
          prompt_beats[beat_class(current_read)]++;
        axi_rid = current_read.id;
        axi_rresp = read_response(current_read);
        // a frozen beat answers one read only
        if (frozen_beats.exists(current_read.address[51:5])) begin
          axi_rdata = frozen_beats[current_read.address[51:5]];
          frozen_beats.delete(current_read.address[51:5]);
        end else
          axi_rdata = memory.read_beat(current_read.address[51:5]);
        // an error beat carries garbage so that a cached or used error shows
        if (axi_rresp[1])
          axi_rdata = ~axi_rdata;
      end
    end
    axi_rvalid = presenting_read;
    if (presenting_read && axi_rready) begin
      read_returned(current_read, axi_rdata, axi_rresp);
      presenting_read = 0;
    end

    // AW and W
    axi_awready = aw_ready;
    axi_wready = w_ready;
    if (axi_awvalid && aw_ready) begin
      if (axi_awid < 30 && slots > 0 && axi_awid < slots) begin
        if (id_busy[axi_awid] != 0)
          fail($sformatf("slot %0d issued a write with an access outstanding", axi_awid));
        id_busy[axi_awid]++;
        slot_write_ids.push_back(axi_awid);
      end
      write_addresses.push_back('{id: axi_awid, address: axi_awaddr, lock: axi_awlock});
      writes_open[axi_awid]++;
      aw_beats++;
    end
    if (axi_wvalid && w_ready) begin
      write_data.push_back('{data: axi_wdata, strobe: axi_wstrb});
      w_beats++;
    end
    while (write_addresses.size() > 0 && write_data.size() > 0)
      write_paired(write_addresses.pop_front(), write_data.pop_front());

    // B
    if (!presenting_response) begin
      foreach (responses[i]) begin
        bit older_same_id = 0;
        for (int j = 0; j < i; j++)
          if (responses[j].id == responses[i].id)
            older_same_id = 1;
        if (responses[i].due <= cycle && !older_same_id) begin
          current_response = responses[i];
          responses.delete(i);
          presenting_response = 1;
          break;
        end
      end
    end
    axi_bvalid = presenting_response;
    axi_bid = current_response.id;
    axi_bresp = current_response.resp;
    if (presenting_response && axi_bready) begin
      if (writes_open[current_response.id] == 0) begin
        stray_responses++;
        fail($sformatf("B response for ID %0d with no write open", current_response.id));
      end else
        writes_open[current_response.id]--;
      response_taken(current_response);
      presenting_response = 0;
      b_beats++;
    end
  endfunction

  function automatic void check_quiet_in_reset();
    if (rc_req_ready || rc_cpl_valid || rc_prq_ready || rc_inv_valid || axi_arvalid || axi_awvalid ||
        axi_wvalid || axi_rready || axi_bready)
      fail($sformatf("valid or ready during core reset: req_ready %0d cpl_valid %0d prq_ready %0d inv_valid %0d arvalid %0d awvalid %0d wvalid %0d rready %0d bready %0d",
                     rc_req_ready, rc_cpl_valid, rc_prq_ready, rc_inv_valid, axi_arvalid, axi_awvalid,
                     axi_wvalid, axi_rready, axi_bready));
  endfunction

  // Everything outstanding on either side is dropped with the core reset
  function automatic void drop_core_state();
    descriptor_t d;
    presenting_request = 0;
    presenting_page = 0;
    presenting_read = 0;
    presenting_response = 0;
    outstanding.delete();
    reads.delete();
    write_addresses.delete();
    write_data.delete();
    responses.delete();
    for (int i = 0; i < 32; i++) begin
      id_busy[i] = 0;
      monitor_valid[i] = 0;
      writes_open[i] = 0;
    end
    done_due.delete();
    inv_records.delete();
    inv_done_count = 0;
    queue_forwards_done = 0;
    queue_forwards_fetched = 0;
    queue_forward_index.delete();
    queue_model.forwards.delete();
    page_model.reset();
    iotlb.delete();
    fetch_outstanding = 0;
    wait_state.active = 0;
    cpl_held = 0;
    inv_held = 0;
    ar_held = 0;
    aw_held = 0;
    w_held = 0;
    aw_alone = 0;
    request_ready_before = 0;
    registers.reset();
    iwc_loose = 0;
    d.kind = 1;
    d.fetched = cycle;
    d.shown = -1;
    descriptors.push_back(d);
    rc_req_valid = 0;
    rc_prq_valid = 0;
    rc_cpl_ready = 0;
    rc_inv_ready = 0;
    rc_inv_done = 0;
    axi_arready = 0;
    axi_rvalid = 0;
    axi_awready = 0;
    axi_wready = 0;
    axi_bvalid = 0;
  endfunction

  always @(negedge rst_n) begin
    drop_core_state();
  end

  always @(posedge rst_n) begin
    core_rise_time = $realtime;
  end

  always @(negedge clk) begin
    cycle++;
    if (cycle - test_start > cycle_limit) begin
      fail($sformatf("watchdog: test passed %0d cycles", cycle_limit));
      $finish;
    end
    if (!rst_n) begin
      check_quiet_in_reset();
    end else begin
      requester_step();
      completer_step();
      page_request_step();
      invalidation_step();
      axi_step();
    end
  end

  // ==========================================================================
  // APB MASTER AND IRQ
  // ==========================================================================

  // Writes reach the register model at their start, so the model is never behind
  function automatic void apb_begin(apb_command_t c);
    apb_psel = 1;
    apb_penable = 0;
    apb_paddr = c.address;
    apb_pwrite = c.write;
    apb_pwdata = c.data;
    apb_start_time = $realtime;
    apb_cycles = 0;
    if (c.write && rst_n && apb_served_window())
      void'(registers.write(c.address, c.data));
  endfunction

  // Whether an access starting now is certainly outside the core reset window
  function automatic bit apb_served_window();
    return rst_n && ($realtime - core_rise_time > 3 * pclk_period + 6 * clk_period + pclk_period) &&
           ($realtime - apb_rise_time > 3 * pclk_period);
  endfunction

  function automatic void apb_finish();
    bit [31:0] expected;
    bit [31:0] loose;
    bit        error;
    apb_last_data = apb_prdata;
    apb_last_error = apb_pslverr;
    apb_completed++;
    if (trace)
      note($sformatf("APB %s %03h data %08h PSLVERR %0d", apb_current.write ? "write" : "read", apb_current.address,
                     apb_current.write ? apb_current.data : apb_prdata, apb_pslverr));
    if (!apb_checks_on || !apb_served_window() || apb_start_time < core_rise_time)
      return;
    if (apb_current.write) begin
      bit listed = !registers.read({apb_current.address[11:2], 2'b00}, expected, loose);
      if (apb_pslverr == listed)
        fail($sformatf("APB write to %03h ended with PSLVERR %0d", apb_current.address, apb_pslverr));
      return;
    end
    error = registers.read({apb_current.address[11:2], 2'b00}, expected, loose);
    if (apb_current.address[11:2] == REG_ICS[11:2] && iwc_loose)
      loose[0] = 1;
    if (apb_current.address[11:2] == REG_IECTL[11:2] && iwc_loose)
      loose[30] = 1;
    if (apb_pslverr != error)
      fail($sformatf("APB read of %03h ended with PSLVERR %0d", apb_current.address, apb_pslverr));
    else if (apb_current.check && ((apb_prdata ^ expected) & ~loose) != 0)
      fail($sformatf("register %03h reads %08h, expected %08h", apb_current.address, apb_prdata, expected));
  endfunction

  always @(negedge pclk) begin
    if (!presetn) begin
      if (apb_phase == 1 || apb_phase == 2)
        apb_lost++;
      apb_phase = 0;
      apb_psel = 0;
      apb_penable = 0;
    end else begin
      case (apb_phase)
        0: begin
          if (apb_queue.size() > 0) begin
            apb_current = apb_queue.pop_front();
            apb_begin(apb_current);
            apb_phase = 1;
          end
        end
        1: begin
          apb_penable = 1;
          apb_phase = 2;
          if (apb_pready) begin
            apb_finish();
            apb_phase = 3;
          end
        end
        2: begin
          apb_cycles++;
          if (apb_cycles > 200)
            fail($sformatf("APB access to %03h never completed", apb_current.address));
          if (apb_pready) begin
            apb_finish();
            apb_phase = 3;
          end
        end
        3: begin
          apb_psel = 0;
          apb_penable = 0;
          apb_phase = 0;
          if (apb_queue.size() > 0) begin
            apb_current = apb_queue.pop_front();
            apb_begin(apb_current);
            apb_phase = 1;
          end
        end
      endcase
    end

    // irq follows the model within a few pclk cycles, and falls in an APB reset
    if (!presetn) begin
      presetn_low_count++;
      presetn_high_count = 0;
    end else begin
      presetn_high_count++;
      presetn_low_count = 0;
    end
    if (registers.irq_level() != irq_expected_before || iwc_loose || iqe_loose || apb_phase != 0)
      irq_stable_count = 0;
    else
      irq_stable_count++;
    irq_expected_before = registers.irq_level();
    if (presetn_low_count >= 4 && irq === 1'b1)
      fail("irq high in an APB reset");
    if (irq_check_on && presetn_high_count >= 10 && irq_stable_count >= 6 && rst_n &&
        $realtime - core_rise_time > 10 * pclk_period && irq !== irq_expected_before)
      fail($sformatf("irq is %0d, expected %0d", irq, irq_expected_before));
  end

  // ==========================================================================
  // TEST HELPERS
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    int done = apb_completed + apb_lost;
    apb_queue.push_back('{write: 1, address: address, data: data, check: 1});
    wait (apb_completed + apb_lost > done);
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data, input bit check = 1);
    int done = apb_completed + apb_lost;
    apb_queue.push_back('{write: 0, address: address, data: 0, check: check});
    wait (apb_completed + apb_lost > done);
    data = apb_last_data;
  endtask

  task automatic check_register(bit [11:0] address);
    bit [31:0] data;
    apb_read(address, data, 1);
  endtask

  task automatic check_status_registers();
    check_register(REG_GSTS);
    check_register(REG_FSTS);
    check_register(REG_FECTL);
    check_register(REG_IQH);
    check_register(REG_ICS);
    check_register(REG_IECTL);
    check_register(REG_PQT);
    check_register(REG_PRS);
    check_register(REG_PECTL);
  endtask

  function automatic request_t make_request(bit [15:0] sid, bit pasid_valid, bit [19:0] pasid, bit [63:0] iova,
                                            bit read = 1, bit write = 0, bit exec = 0, bit priv = 0);
    request_t r;
    r.sid = sid;
    r.pasid_valid = pasid_valid;
    r.pasid = pasid_valid ? pasid : 20'h0;
    r.iova = iova;
    r.read = read;
    r.write = write;
    r.exec = exec;
    r.priv = priv;
    r.tag = 0;
    return r;
  endfunction

  function automatic void send(request_t r);
    send_queue.push_back(r);
  endfunction

  function automatic bit core_quiet();
    return send_queue.size() == 0 && !presenting_request && outstanding.num() == 0 && prq_queue.size() == 0 &&
           !presenting_page && page_model.waiting.size() == 0 && reads.size() == 0 && !presenting_read &&
           responses.size() == 0 && !presenting_response && write_addresses.size() == 0 &&
           write_data.size() == 0 && done_due.size() == 0 && queue_model.forwards.size() == 0 &&
           page_model.responses.size() == 0 && !wait_state.active && !fetch_outstanding &&
           (registers.iqh == registers.iqt || registers.iqe || !registers.qies) && apb_queue.size() == 0 &&
           apb_phase == 0;
  endfunction

  task automatic wait_quiet(int limit = 20000);
    longint start = cycle;
    int     calm = 0;
    while (calm < 8) begin
      @(posedge clk);
      calm = core_quiet() ? calm + 1 : 0;
      if (cycle - start > limit) begin
        fail($sformatf("unit not quiet after %0d cycles: %0d requests outstanding, %0d to send, %0d page requests waiting, %0d reads, %0d forwards expected, wait %0d",
                       limit, outstanding.num(), send_queue.size(), page_model.waiting.size(), reads.size(),
                       queue_model.forwards.size() + page_model.responses.size(), wait_state.active));
        break;
      end
    end
  endtask

  task automatic wait_taken(int count, int limit = 20000);
    longint start = cycle;
    while (taken_count < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("only %0d of %0d completions after %0d cycles", taken_count, count, limit));
        break;
      end
    end
  endtask

  function automatic void set_stamp();
    tables.stamp = cycle;
  endfunction

  function automatic void begin_change();
    tables.stamp = cycle;
    if (change_floor < 0)
      change_floor = cycle;
  endfunction

  function automatic void end_change();
    change_floor = -1;
  endfunction

  // INVALIDATION QUEUE
  bit [13:0] queue_tail;
  bit [51:0] status_page;
  int        status_count;

  function automatic bit [255:0] descriptor(int kind, bit [1:0] granularity = 0, bit [15:0] did = 0,
                                            bit [19:0] pasid = 0, bit [63:0] address = 0, bit [5:0] mask = 0);
    bit [255:0] d = '0;
    d[3:0] = 4'(kind);
    d[5:4] = granularity;
    d[31:16] = did;
    d[51:32] = pasid;
    d[69:64] = mask;
    d[127:76] = address[63:12];
    d[255:128] = {$urandom, $urandom, $urandom, $urandom};
    return d;
  endfunction

  function automatic bit [255:0] wait_descriptor(bit sw, bit fi, bit [31:0] data, bit [63:0] address);
    bit [255:0] d = '0;
    d[3:0] = 4'h5;
    d[4] = fi;
    d[5] = sw;
    d[63:32] = data;
    d[127:66] = address[63:2];
    return d;
  endfunction

  task automatic queue_descriptor(bit [255:0] d);
    bit [51:0] address = registers.queue_base() + 52'(queue_tail) * 32;
    for (int i = 0; i < 4; i++)
      memory.write(address + 52'(i * 8), d[i*64 +: 64], cycle);
    queue_tail = 14'((int'(queue_tail) + 1) % registers.queue_entries());
  endtask

  task automatic ring();
    apb_write(REG_IQT, {13'h0, queue_tail, 5'h0});
  endtask

  task automatic queue_wait(bit fi = 0);
    waits_queued++;
    status_count++;
    queue_descriptor(wait_descriptor(1, fi, 32'hC0DE_0000 + 32'(status_count),
                                     64'(status_page) + 64'((status_count % 1000) * 4)));
  endtask

  task automatic wait_waits(int count, int limit = 20000);
    longint start = cycle;
    while (waits_done < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("wait descriptor not completed after %0d cycles", limit));
        break;
      end
    end
  endtask

  // Queue a wait behind what is queued, ring, and wait for its status write
  task automatic drain_queue(bit fi = 0);
    int target = waits_queued + 1;
    queue_wait(fi);
    ring();
    wait_waits(target);
  endtask

  task automatic flush_all();
    queue_descriptor(descriptor(1, 1));
    queue_descriptor(descriptor(2, 1));
    drain_queue();
    end_change();
  endtask

  // UNIT SET-UP
  task automatic start_unit(bit translate = 1, int queue_pages_log = 1);
    bit [31:0] data;
    bit [51:0] queue_base;
    bit [51:0] page_base;
    apb_read(REG_SLOTS, data, 0);
    slots = int'(data[7:0]);
    registers.slots = slots;
    if (slots < 1 || slots > 30)
      fail($sformatf("SLOTS reads %0d", slots));
    set_stamp();
    queue_base = tables.allocate(KIND_QUEUE, 0);
    for (int i = 1; i < (1 << queue_pages_log); i++)
      void'(tables.allocate(KIND_QUEUE, 0));
    page_base = tables.allocate(KIND_QUEUE, 0);
    status_page = tables.allocate(KIND_STATUS, 0);
    apb_write(REG_RTADDR, tables.root_table[31:0]);
    apb_write(REG_RTADDR + 4, {12'h0, tables.root_table[51:32]});
    apb_write(REG_GCMD, 32'h4000_0000);
    apb_write(REG_IQA, {queue_base[31:12], 1'b1, 8'h0, 3'(queue_pages_log)});
    apb_write(REG_IQA + 4, {12'h0, queue_base[51:32]});
    apb_write(REG_IQT, 0);
    queue_tail = 0;
    waits_queued = waits_done;
    apb_write(REG_PQA, {page_base[31:12], 12'h000});
    apb_write(REG_PQA + 4, {12'h0, page_base[51:32]});
    apb_write(REG_PQH, 0);
    apb_write(REG_GCMD, translate ? 32'h8400_0000 : 32'h0400_0000);
    wait_cycles(40);
  endtask

  task automatic core_reset_pulse(real length);
    @(posedge clk);
    #0.1;
    rst_n = 0;
    #(length);
    rst_n = 1;
  endtask

  task automatic power_on();
    rst_n = 0;
    presetn = 0;
    #100;
    @(posedge pclk);
    #1;
    presetn = 1;
    @(posedge clk);
    #0.2;
    rst_n = 1;
    #(4 * pclk_period + 10 * clk_period);
  endtask

  // DOMAINS
  typedef struct {
    bit [15:0] sid;
    bit [19:0] pasid;
    int        pgtt;
    bit [15:0] did;
    bit [51:0] sl_root;
    bit [51:0] fl_root;
  } domain_t;

  bit [51:0] sl_root_of[bit [15:0]];
  bit        context_made[bit [15:0]];

  function automatic domain_t make_domain(bit [15:0] sid, bit [19:0] pasid, int pgtt, bit [15:0] did,
                                          bit sre = 1, bit [2:0] aw = 3'd2);
    domain_t d;
    d.sid = sid;
    d.pasid = pasid;
    d.pgtt = pgtt;
    d.did = did;
    d.sl_root = 0;
    d.fl_root = 0;
    if (!context_made.exists(sid)) begin
      tables.set_context(sid, 1, 1, 3'd7);
      context_made[sid] = 1;
    end
    if (pgtt == 2 || pgtt == 3) begin
      if (!sl_root_of.exists(did))
        sl_root_of[did] = tables.new_second_level();
      d.sl_root = sl_root_of[did];
    end
    if (pgtt == 1 || pgtt == 3)
      d.fl_root = tables.new_first_level_table(pgtt == 3 ? d.sl_root : 52'h0, 4);
    tables.set_pasid_entry(sid, pasid, 1, pgtt, did, d.sl_root, d.fl_root, sre, aw);
    return d;
  endfunction

  // Guest and host data pages of a domain
  function automatic bit [51:0] data_gpa(domain_t d, bit [63:0] iova);
    return {5'h0, d.did[7:0], iova[38:12], 12'h000};
  endfunction

  function automatic bit [51:0] data_hpa(domain_t d, bit [63:0] iova);
    return {1'b1, d.did[11:0], iova[38:12], 12'h000};
  endfunction

  // Map iova with the given leaf sizes; first-level flags apply to the leaf
  function automatic void map(domain_t d, bit [63:0] iova, int fl_size = 0, int sl_size = 0,
                              bit [63:0] fl_flags = FL_RW | FL_US | FL_A | FL_D,
                              bit [63:0] sl_flags = SL_R | SL_W | SL_X);
    bit [51:0] gpa = data_gpa(d, iova);
    bit [51:0] hpa = data_hpa(d, iova);
    bit [51:0] fl_mask = (52'd1 << (12 + 9 * fl_size)) - 1;
    bit [51:0] sl_mask = (52'd1 << (12 + 9 * sl_size)) - 1;
    case (d.pgtt)
      1: tables.fl_map(d.fl_root, 0, iova, hpa & ~fl_mask, fl_size, fl_flags);
      2: tables.sl_map(d.sl_root, iova, hpa & ~sl_mask, sl_size, sl_flags);
      3: begin
        tables.fl_map(d.fl_root, d.sl_root, iova, gpa & ~fl_mask, fl_size, fl_flags);
        tables.sl_map(d.sl_root, 64'(gpa), hpa & ~sl_mask, sl_size, sl_flags);
      end
      default: ;
    endcase
  endfunction

  function automatic bit [51:0] leaf_entry(domain_t d, bit [63:0] iova, int level);
    if (d.pgtt == 2)
      return tables.sl_entry(d.sl_root, iova, level);
    return tables.fl_entry(d.fl_root, d.pgtt == 3 ? d.sl_root : 52'h0, iova, level);
  endfunction

  // Expect a completion of the latest finished request to be a given fault
  task automatic expect_outcome(string what, request_t r, bit [7:0] reason);
    int index = taken_count;
    send(r);
    wait_taken(index + 1);
    if (finished.size() > 0) begin
      completion_t c = finished[$].completion;
      if (c.reason != reason)
        fail($sformatf("%s: reason %02h, the case needs %02h (%s)", what, c.reason, reason,
                       completion_text(c)));
    end
  endtask

  // SUSTAINED THROUGHPUT
  task automatic measure_interval(request_t requests[$], int skip, output real interval);
    int     first = taken_count + skip;
    int     last = taken_count + requests.size() - skip;
    longint first_cycle = 0;
    longint last_cycle = 0;
    foreach (requests[i])
      send(requests[i]);
    while (taken_count < last) begin
      @(posedge clk);
      if (taken_count == first && first_cycle == 0)
        first_cycle = last_take;
    end
    last_cycle = last_take;
    interval = real'(last_cycle - first_cycle) / real'(last - first);
    wait_quiet();
  endtask

  // ==========================================================================
  // TESTS
  // ==========================================================================

  function automatic bit [63:0] path(int i4, int i3, int i2, int i1);
    return (64'(i4) << 39) | (64'(i3) << 30) | (64'(i2) << 21) | (64'(i1) << 12);
  endfunction

  function automatic request_t domain_request(domain_t d, bit [63:0] iova, bit read = 1, bit write = 0,
                                              bit exec = 0, bit priv = 0);
    return make_request(d.sid, 1, d.pasid, iova, read, write, exec, priv);
  endfunction

  task automatic expect_page(string what, request_t r, bit [1:0] size, bit read, bit write, bit exec,
                             bit [15:0] did, bit nested);
    completion_t c;
    send(r);
    wait_taken(taken_count + 1);
    c = finished[$].completion;
    if (c.fault || c.size != size || c.read != read || c.write != write || c.exec != exec || c.did != did ||
        c.nested != nested)
      fail($sformatf("%s: %s, the case needs size %0d rwx %0d%0d%0d did %04h nested %0d", what,
                     completion_text(c), size, read, write, exec, did, nested));
  endtask

  // WORKLOAD
  task automatic test_workload();
    domain_t  d;
    request_t warm[$];
    request_t measured[$];
    real      interval;
    cycle_limit = 30000;
    start_unit();
    set_stamp();
    d = make_domain(16'h0100, 20'h5, 3, 16'd1);
    for (int i = 0; i < 128; i++)
      map(d, path(1, 2, 3, i));

    // first pass warms the context, PASID and paging-structure caches
    for (int i = 0; i < 128; i++)
      warm.push_back(domain_request(d, path(1, 2, 3, i)));
    foreach (warm[i])
      send(warm[i]);
    wait_quiet();

    for (int pass = 0; pass < 3; pass++)
      for (int i = 0; i < 128; i++)
        measured.push_back(domain_request(d, path(1, 2, 3, (i * 37 + pass) % 128), 1, (i % 3) == 0));
    measure_interval(measured, 32, interval);
    $display("FIGURE translation_interval_cycles %0.2f", interval);
    $display("FIGURE walk_slots %0d", slots);
  endtask

  // LARGE PAGES (DR-6)
  // Each case maps 64 large pages of a nested domain, distinct at both levels,
  // and measures the interval once every context, PASID and non-leaf entry is
  // cached, so that a translation reads its two leaf entries alone. The guest
  // data pages either share the 1 GB region of the first-level table pages,
  // whose second-level entries the warm walks fill as well, or lie in a
  // region with other address bits 31:30. A 1 GB second-level page cannot lie
  // in the table pages' region, so those cases share its bits 31:30 alone.
  // With 1 GB first-level and 4 KB second-level pages the 64 level-3 entries
  // fill every level-3 set, so that case spreads its pages over 64 regions,
  // the table pages' one among them.
  function automatic bit [51:0] large_page_gpa(int fl_size, int sl_size, bit near, bit [51:0] table_region, int k);
    bit [51:0] same_bits = 52'h40_0000_0000 | (table_region & 52'hC000_0000);
    bit [51:0] other_bits = 52'h40_0000_0000 | (52'(table_region[31:30] + 2'd1) << 30);
    bit [51:0] offset = 52'(k) << 12;
    if (fl_size == 2 && sl_size == 0)
      return (table_region & ~52'hF_FFFF_FFFF) + (52'(k) << 30) + (52'(256 + k % 32) << 21) + offset;
    if (fl_size == 2 || sl_size == 2)
      return (near ? same_bits : other_bits) + (52'(k) << 32) + offset;
    return (near ? table_region : other_bits) + (52'(256 + k) << 21) + offset;
  endfunction

  function automatic bit [63:0] large_page_iova(int fl_size, bit [51:0] gpa, int k);
    bit [63:0] mask = (64'd1 << (12 + 9 * fl_size)) - 1;
    case (fl_size)
      0: return path(1, 2, 3, k);
      1: return path(1, 2, k, 0) | (64'(gpa) & mask);
      default: return path(1, k, 0, 0) | (64'(gpa) & mask);
    endcase
  endfunction

  function automatic string placement_name(int fl_size, int sl_size, bit near);
    if (fl_size == 2 && sl_size == 0)
      return "guest pages over 64 regions with the table pages' one";
    if (!near)
      return "guest pages away from the table pages";
    if (fl_size == 2 || sl_size == 2)
      return "guest pages at the table pages' bits 31:30";
    return "guest pages in the table pages' region";
  endfunction

  // LARGE PAGES BESIDE 4 KB PAGES
  function automatic bit [51:0] shared_page_host(int index, int domain, int page);
    return 52'h8_0000_0000_0000 | (52'(index) << 40) | (52'(domain) << 36) | (52'(page) << 30);
  endfunction

  // Warm walks run one domain at a time, so that the fill count keys every
  // read with the DID that made it. A read address holds its beat alone, so
  // every non-leaf entry of each warm walk is also counted from the model's
  // walk, which keeps entries that share a beat apart.
  task automatic warm_pages(string name, domain_t domains[$], request_t pages[$], int sizes[$]);
    int size_of[bit [79:0]];
    foreach (pages[i])
      size_of[{pages[i].sid, pages[i].iova}] = sizes[i];

    foreach (domains[n]) begin
      int first = finished.size();
      counted_did = domains[n].did;
      counted_pasid = domains[n].pasid;
      foreach (pages[i])
        if (pages[i].sid == domains[n].sid)
          send(pages[i]);
      wait_quiet();
      foreach (pages[i])
        if (pages[i].sid == domains[n].sid) begin
          void'(model.translate(pages[i], cycle));
          foreach (model.touched[j])
            count_fill({model.touched[j], 3'b000});
        end
      for (int i = first; i < finished.size(); i++) begin
        completion_t c = finished[i].completion;
        if (c.fault || c.size != 2'(size_of[{finished[i].request.sid, finished[i].request.iova}]))
          fail($sformatf("%s: warm walk of DID %04h completed with %s", name, domains[n].did, completion_text(c)));
      end
    end
    end_warm(name);
  endtask

  // Measured requests, two leaf reads each
  task automatic measure_pages(string name, request_t measured[$], inout real worst);
    int  reads;
    real interval;
    reads = slot_reads;
    measure_interval(measured, 16, interval);
    reads = slot_reads - reads;
    if (reads != 2 * measured.size())
      fail($sformatf("%s: %0d table reads for %0d cached translations, the leaves need %0d", name, reads,
                     measured.size(), 2 * measured.size()));
    $display("large pages: %s, interval %0.2f cycles", name, interval);
    if (interval > worst)
      worst = interval;
  endtask

  task automatic measure_warm_pages(string name, domain_t domains[$], request_t pages[$], int sizes[$],
                                    request_t measured[$], inout real worst);
    warm_pages(name, domains, pages, sizes);
    measure_pages(name, measured, worst);
  endtask

  // Four domains whose first-level table pages share one 2 MB guest region.
  // The spare page is a guest page of that region that no table uses.
  task automatic make_shared_domains(bit [15:0] sid, bit [15:0] dids[$], output domain_t domains[$],
                                     output bit [51:0] spare);
    tables.next_page = (tables.next_page + 52'h1F_FFFF) & ~52'h1F_FFFF;
    spare = tables.allocate(KIND_NONE, 0) + TABLE_GPA_OFFSET;
    domains.delete();
    foreach (dids[n])
      domains.push_back(make_domain(sid + 16'(n), 20'h7, 3, dids[n]));
  endtask

  // The four domains map the same IOVAs to the same guest addresses, the
  // first and third with 4 KB pages at both levels, the second and fourth
  // with pages of large_size at both levels.
  //
  // With 2 MB pages the two 4 KB domains fill all 128 level-2 ways of each
  // cache, so their table pages must lie in one of their 64 guest regions,
  // and the large-page domains map that region to its host copy with their
  // own 2 MB page, which covers their table pages as well.
  //
  // With 1 GB pages the 16 level-3 sets of each cache hold 64 keys, so the
  // 4 KB domains reach 32 regions of 1 GB at most, and each large page takes
  // two of the 64 IOVAs. The large-page domains map the table pages' region
  // with their own 1 GB page in the same way. The 4 KB pages sit 512 MB into
  // each region, clear of the table pages.
  task automatic shared_page_case(string name, int index, domain_t domains[$], int large_size, bit [51:0] spare,
                                  inout real worst);
    bit [51:0] table_region = large_size == 2 ? spare & ~52'h3FFF_FFFF : spare & ~52'h1F_FFFF;
    bit [51:0] guest[64];
    bit [63:0] iova[64];
    request_t  pages[$];
    int        sizes[$];
    request_t  measured[$];
    for (int k = 0; k < 64; k++) begin
      if (large_size == 2)
        guest[k] = (spare & ~52'h7_FFFF_FFFF) + (52'(k / 2) << 30) + (52'(256 + k / 2) << 21) + (52'(k % 2) << 12);
      else
        guest[k] = (spare & ~52'h7FF_FFFF) + (52'(k) << 21) + 52'(spare[20:0]);
      iova[k] = 64'(guest[k] & ~TABLE_GPA_OFFSET);
    end

    // A table page allocated after a large second-level page of its region
    // would split that page, so every first level is mapped first.
    foreach (domains[n]) begin
      int        size = n % 2 == 1 ? large_size : 0;
      bit [51:0] mask = (52'd1 << (12 + 9 * size)) - 1;
      for (int k = 0; k < 64; k++) begin
        tables.fl_map(domains[n].fl_root, domains[n].sl_root, iova[k], guest[k] & ~mask, size,
                      FL_RW | FL_US | FL_A | FL_D);
        pages.push_back(domain_request(domains[n], iova[k]));
        sizes.push_back(size);
      end
    end
    if (((tables.next_page - 1 + TABLE_GPA_OFFSET) ^ table_region) >> (large_size == 2 ? 30 : 21) != 0)
      fail($sformatf("%s: first-level table pages leave the region at guest %013h", name, table_region));

    // second level
    foreach (domains[n]) begin
      int        size = n % 2 == 1 ? large_size : 0;
      bit [51:0] mask = (52'd1 << (12 + 9 * size)) - 1;
      for (int k = 0; k < 64; k++) begin
        bit [51:0] host = shared_page_host(index, n, k);
        if (size > 0 && (guest[k] & ~mask) == table_region)
          host = guest[k] - TABLE_GPA_OFFSET;
        tables.sl_map(domains[n].sl_root, 64'(guest[k]), host & ~mask, size, SL_R | SL_W | SL_X);
      end
    end

    // each page of each domain once, the domains interleaved
    for (int i = 0; i < 64; i++)
      foreach (domains[n])
        measured.push_back(domain_request(domains[n], iova[(i * 23) % 64]));
    measure_warm_pages(name, domains, pages, sizes, measured, worst);
  endtask

  // One domain maps 32 pages of 4 KB at guest address X and 32 large pages
  // from large_base, with IOVAs equal to the guest addresses. The 1 GB pages
  // are placed 4 GB apart so that they keep the address bits 31:30 of their base.
  task automatic split_page_case(string name, int index, int large_size, bit [51:0] large_base, inout real worst);
    bit [51:0] small_base = 52'h40_4000_0000;
    bit [51:0] mask = (52'd1 << (12 + 9 * large_size)) - 1;
    domain_t   d;
    domain_t   domains[$];
    request_t  pages[$];
    int        sizes[$];
    request_t  measured[$];
    begin_leaf_case();
    d = make_domain(16'h0250 + 16'(index), 20'h7, 3, 16'h6F70 + 16'(index));
    for (int k = 0; k < 32; k++) begin
      bit [51:0] small_page = small_base + (52'(k) << 12);
      bit [51:0] large_page = large_base + (52'(k) << (large_size == 2 ? 32 : 21));
      tables.fl_map(d.fl_root, d.sl_root, 64'(small_page), small_page, 0, FL_RW | FL_US | FL_A | FL_D);
      tables.sl_map(d.sl_root, 64'(small_page), shared_page_host(index, 0, 2 * k), 0, SL_R | SL_W | SL_X);
      tables.fl_map(d.fl_root, d.sl_root, 64'(large_page), large_page, large_size, FL_RW | FL_US | FL_A | FL_D);
      tables.sl_map(d.sl_root, 64'(large_page), shared_page_host(index, 0, 2 * k + 1) & ~mask, large_size,
                    SL_R | SL_W | SL_X);
      pages.push_back(domain_request(d, 64'(small_page)));
      sizes.push_back(0);
      pages.push_back(domain_request(d, 64'(large_page)));
      sizes.push_back(large_size);
    end
    domains.push_back(d);
    for (int i = 0; i < 192; i++)
      measured.push_back(pages[(i * 23) % 64]);
    measure_warm_pages(name, domains, pages, sizes, measured, worst);
  endtask

  // LARGE PAGES WITHOUT PASID
  function automatic request_t request_without_pasid(domain_t d, bit [63:0] iova);
    return make_request(d.sid, 0, 20'h0, iova);
  endfunction

  function automatic void map_nested(domain_t d, bit [63:0] iova, bit [51:0] guest, bit [51:0] host, int size);
    bit [51:0] mask = (52'd1 << (12 + 9 * size)) - 1;
    tables.fl_map(d.fl_root, d.sl_root, iova, guest & ~mask, size, FL_RW | FL_US | FL_A | FL_D);
    tables.sl_map(d.sl_root, 64'(guest), host & ~mask, size, SL_R | SL_W | SL_X);
  endfunction

  function automatic string address_text(bit [51:0] address);
    string text = $sformatf("%0h_%h_%h", address[51:32], address[31:16], address[15:0]);
    return text.toupper();
  endfunction

  function automatic string did_text(bit [15:0] did);
    string text = $sformatf("%04h", did);
    return text.toupper();
  endfunction

  // 4 KB page k, either 512 KB apart over 16 blocks of 2 MB or consecutive
  function automatic bit [51:0] small_page_offset(bit spread, int k);
    return spread ? (52'(k / 4) << 21) + (52'(k % 4) << 19) : 52'(k) << 12;
  endfunction

  function automatic bit [31:0] next_draw(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // One domain maps 64 pages of 4 KB at guest address guest (IOVA iova) and
  // 64 large pages from 64 GB above. Guest and IOVA bases are multiples of
  // 128 GB below 2^47, clear of the first-level table pages.
  task automatic one_domain_case(string name, int index, bit [15:0] did, bit [51:0] guest, bit [63:0] iova,
                                 bit spread, int large_size, bit large_alone, inout real worst);
    domain_t  d;
    domain_t  domains[$];
    request_t pages[$];
    request_t large_requests[$];
    int       sizes[$];
    request_t measured[$];
    begin_leaf_case();
    d = make_domain(16'h0300 + 16'(index), 20'h0, 3, did);
    for (int k = 0; k < 64; k++) begin
      bit [51:0] small_offset = small_page_offset(spread, k);
      bit [51:0] large_offset = 52'h10_0000_0000 + (52'(k) << (12 + 9 * large_size));
      map_nested(d, iova + 64'(small_offset), guest + small_offset, shared_page_host(index, 0, 2 * k), 0);
      map_nested(d, iova + 64'(large_offset), guest + large_offset, shared_page_host(index, 0, 2 * k + 1),
                 large_size);
      pages.push_back(request_without_pasid(d, iova + 64'(small_offset)));
      sizes.push_back(0);
      pages.push_back(request_without_pasid(d, iova + 64'(large_offset)));
      sizes.push_back(large_size);
      large_requests.push_back(pages[$]);
    end
    domains.push_back(d);
    warm_pages(name, domains, pages, sizes);

    if (large_alone) begin
      for (int i = 0; i < 192; i++)
        measured.push_back(large_requests[(i * 23) % 64]);
      measure_pages({name, ", large pages alone"}, measured, worst);
      measured.delete();
    end
    for (int i = 0; i < 256; i++)
      measured.push_back(pages[(i * 23) % 128]);
    measure_pages(large_alone ? {name, ", every page"} : name, measured, worst);
  endtask

  // Four domains with DIDs did, did^11, did^22 and did^33, which agree in the
  // domain hash. The first and third map 4 KB pages spread over 16 blocks of
  // 2 MB, the second and fourth pages of large_size at the same IOVAs and
  // guest addresses, so that all 64 IOVAs of a 1 GB domain fall in one page.
  task automatic hashed_domains_case(string name, int index, bit [15:0] did, bit [51:0] guest, bit [63:0] iova,
                                     int large_size, inout real worst);
    domain_t  domains[$];
    request_t pages[$];
    int       sizes[$];
    request_t measured[$];
    begin_leaf_case();
    for (int n = 0; n < 4; n++)
      domains.push_back(make_domain(16'h0300 + 16'(index + n), 20'h0, 3, did ^ (16'h0011 * 16'(n))));
    foreach (domains[n]) begin
      int size = n % 2 == 1 ? large_size : 0;
      for (int k = 0; k < 64; k++) begin
        bit [51:0] offset = small_page_offset(1, k);
        map_nested(domains[n], iova + 64'(offset), guest + offset, shared_page_host(index, n, 0) + offset, size);
        pages.push_back(request_without_pasid(domains[n], iova + 64'(offset)));
        sizes.push_back(size);
      end
    end
    warm_pages(name, domains, pages, sizes);

    // large-page domains alternate, then all four
    for (int i = 0; i < 256; i++)
      measured.push_back(pages[(i % 2 == 0 ? 64 : 192) + (i / 2 * 23) % 64]);
    measure_pages({name, ", large pages alone"}, measured, worst);
    measured.delete();
    for (int i = 0; i < 64; i++)
      foreach (domains[n])
        measured.push_back(pages[n * 64 + (i * 23) % 64]);
    measure_pages({name, ", every page"}, measured, worst);
  endtask

  task automatic test_large_pages();
    int  fl_sizes[11] = '{0, 0, 0, 0, 1, 1, 2, 1, 1, 2, 2};
    int  sl_sizes[11] = '{2, 2, 1, 1, 0, 0, 0, 1, 1, 2, 2};
    bit  near[11]     = '{0, 1, 0, 1, 0, 1, 1, 0, 1, 0, 1};
    real worst = 0;
    domain_t   shared[$];
    domain_t   control[$];
    bit [51:0] spare;
    bit [51:0] control_spare;
    bit [31:0] draw;
    cycle_limit = 150000;
    start_unit();
    foreach (fl_sizes[c]) begin
      domain_t   d;
      request_t  pages[$];
      request_t  measured[$];
      bit [51:0] table_region;
      string     name;
      real       interval;
      int        reads;
      name = $sformatf("first level %s, second level %s, %s", size_name(fl_sizes[c]), size_name(sl_sizes[c]),
                       placement_name(fl_sizes[c], sl_sizes[c], near[c]));

      // mapping and warm walks, every set below five keys
      begin_leaf_case();
      d = make_domain(16'h0200 + 16'(c), 20'h7, 3, 16'(16 + c));
      counted_did = d.did;
      counted_pasid = d.pasid;
      table_region = d.fl_root & ~52'h3FFF_FFFF;
      for (int k = 0; k < 64; k++) begin
        bit [51:0] gpa = large_page_gpa(fl_sizes[c], sl_sizes[c], near[c], table_region, k);
        bit [63:0] iova = large_page_iova(fl_sizes[c], gpa, k);
        bit [51:0] fl_mask = (52'd1 << (12 + 9 * fl_sizes[c])) - 1;
        bit [51:0] hpa = 52'h8_0000_0000_0000 | (52'(c) << 40) | (52'(k) << 30);
        tables.fl_map(d.fl_root, d.sl_root, iova, gpa & ~fl_mask, fl_sizes[c], FL_RW | FL_US | FL_A | FL_D);
        tables.sl_map(d.sl_root, 64'(gpa), hpa, sl_sizes[c], SL_R | SL_W | SL_X);
        pages.push_back(domain_request(d, iova));
      end
      if (((tables.next_page + TABLE_GPA_OFFSET) ^ table_region) >> 30 != 0)
        fail($sformatf("%s: first-level table pages leave their 1 GB region", name));
      foreach (pages[k])
        send(pages[k]);
      wait_quiet();
      end_warm(name);
      for (int i = finished.size() - pages.size(); i < finished.size(); i++)
        if (finished[i].completion.fault || finished[i].completion.size != 2'(fl_sizes[c] < sl_sizes[c] ?
                                                                               fl_sizes[c] : sl_sizes[c]))
          fail($sformatf("%s: warm walk completed with %s", name, completion_text(finished[i].completion)));

      // measured requests, two leaf reads each
      for (int i = 0; i < 192; i++)
        measured.push_back(pages[(i * 23) % 64]);
      reads = slot_reads;
      measure_interval(measured, 16, interval);
      reads = slot_reads - reads;
      if (reads != 2 * measured.size())
        fail($sformatf("%s: %0d table reads for %0d cached translations, the leaves need %0d", name, reads,
                       measured.size(), 2 * measured.size()));
      $display("large pages: %s, interval %0.2f cycles", name, interval);
      if (interval > worst)
        worst = interval;
    end

    // four domains with shared IOVAs and guest addresses
    begin_leaf_case();
    make_shared_domains(16'h0240, '{16'h6F50, 16'h6F58, 16'h6F60, 16'h6F68}, shared, spare);
    shared_page_case("DIDs 6F50, 6F58, 6F60 and 6F68 (bits 2:0 agree), 4 KB and 2 MB pages at both levels",
                     11, shared, 1, spare, worst);
    begin_leaf_case();
    shared_page_case({"DIDs 6F50, 6F58, 6F60 and 6F68 (bits 2:0 agree), 4 KB and 1 GB pages at both levels",
                      " (32 pages of 1 GB)"}, 12, shared, 2, spare, worst);
    // The control set takes new DIDs, since one DID and PASID keep one FLPTR.
    begin_leaf_case();
    make_shared_domains(16'h0244, '{16'h7F50, 16'h7F59, 16'h7F62, 16'h7F6B}, control, control_spare);
    shared_page_case("DIDs 7F50, 7F59, 7F62 and 7F6B (bits 2:0 differ), 4 KB and 2 MB pages at both levels",
                     13, control, 1, control_spare, worst);

    // one domain, 4 KB pages at X and large pages 64 GB or 65 GB above
    split_page_case("one domain, 4 KB pages at guest 40_4000_0000 and 2 MB pages 64 GB above (bits 31:30 agree)",
                    14, 1, 52'h50_4000_0000, worst);
    split_page_case("one domain, 4 KB pages at guest 40_4000_0000 and 1 GB pages from 64 GB above (bits 31:30 agree)",
                    15, 2, 52'h50_4000_0000, worst);
    split_page_case("one domain, 4 KB pages at guest 40_4000_0000 and 2 MB pages 65 GB above (bits 31:30 differ)",
                    16, 1, 52'h50_8000_0000, worst);

    // one domain, 4 KB pages over 16 blocks of 2 MB and large pages 64 GB above
    for (int size = 1; size <= 2; size++)
      one_domain_case({$sformatf("one domain without PASID, DID %s, 4 KB pages over 16 blocks of 2 MB at guest %s",
                                 did_text(16'h5A30 + 16'(size)), address_text(52'h1360_0000_0000)),
                       $sformatf(" (IOVA %s) and %s pages 64 GB above", address_text(52'h2C40_0000_0000),
                                 size_name(size))},
                      16 + size, 16'h5A30 + 16'(size), 52'h1360_0000_0000, 64'h2C40_0000_0000, 1, size, 1, worst);

    // four domains with one domain hash, 4 KB and large pages at the same addresses
    hashed_domains_case({"DIDs 2ECA, 2EDB, 2EE8 and 2EF9 without PASID (one domain hash), 4 KB and 2 MB pages",
                         " over 16 blocks of 2 MB"}, 20, 16'h2ECA, 52'h1360_0000_0000, 64'h2C40_0000_0000, 1, worst);
    hashed_domains_case({"DIDs 51A7, 51B6, 5185 and 5194 without PASID (one domain hash), 4 KB pages over 16 blocks",
                         " of 2 MB and one 1 GB page"}, 24, 16'h51A7, 52'h1360_0000_0000, 64'h2C40_0000_0000, 2,
                        worst);

    // One domain at drawn placements, IOVA equal to the guest address. The
    // 1 GB pass sets DID bit 15, because a DID keeps one set of tables, and
    // keeps bits 7:0, which the caches hash.
    draw = 32'h6A09_E667;
    $display("large pages: placement seed %08h", draw);
    for (int p = 0; p < 6; p++) begin
      bit [51:0] base = 52'h1F80_0000_0000;
      bit [15:0] did = 16'h7289;
      if (p > 0) begin
        draw = next_draw(draw);
        base = 52'(draw[9:0]) << 37;
        do begin
          draw = next_draw(draw);
          did = draw[15:0] & 16'h7FFF;
        end while (did == 0 || sl_root_of.exists(did) || sl_root_of.exists(did | 16'h8000));
      end
      for (int size = 1; size <= 2; size++) begin
        bit [15:0] sized_did = size == 1 ? did : did | 16'h8000;
        one_domain_case($sformatf("one domain without PASID, DID %s, 4 KB pages at %s and %s pages 64 GB above",
                                  did_text(sized_did), address_text(base), size_name(size)),
                        28 + 2 * p + size, sized_did, base, 64'(base), 0, size, 0, worst);
      end
    end
    $display("FIGURE large_page_interval_cycles %0.2f", worst);
    $display("FIGURE walk_slots %0d", slots);
  endtask

  // FAULTS
  task automatic first_level_faults(domain_t d);
    bit [51:0] entry;
    bit        nested = d.pgtt == 3;
    set_stamp();
    map(d, path(1, 1, 1, 1));
    tables.write(leaf_entry(d, path(3, 0, 0, 0), 4), {12'h0, 40'h12345, 12'h0} | FL_P | FL_RW | FL_US | FL_A | FL_PS);
    map(d, path(1, 1, 1, 3), 0, 0, FL_US | FL_A | FL_D);
    map(d, path(1, 1, 4, 0));
    tables.update(leaf_entry(d, path(1, 1, 4, 0), 2), 0, FL_RW);
    map(d, path(1, 1, 1, 4), 0, 0, FL_RW | FL_US | FL_A | FL_D | FL_XD);
    map(d, path(1, 1, 1, 5), 0, 0, FL_RW | FL_A | FL_D);
    map(d, path(1, 1, 5, 77), 1, 0);
    map(d, path(1, 6, 300, 77), 2, 0);
    if (nested) begin
      map(d, path(1, 5, 5, 0), 2, 2);
      map(d, path(1, 4, 6, 0), 1, 1);
    end

    expect_outcome("first-level entry absent at level 4", domain_request(d, path(2, 0, 0, 0)), FAULT_FL_NOT_PRESENT);
    expect_outcome("first-level entry absent at level 3", domain_request(d, path(1, 2, 0, 0)), FAULT_FL_NOT_PRESENT);
    expect_outcome("first-level entry absent at level 2", domain_request(d, path(1, 1, 2, 0)), FAULT_FL_NOT_PRESENT);
    expect_outcome("first-level entry absent at level 1", domain_request(d, path(1, 1, 1, 2)), FAULT_FL_NOT_PRESENT);
    expect_outcome("first-level PS at level 4", domain_request(d, path(3, 0, 0, 0)), FAULT_FL_LEVEL4_PS);
    expect_outcome("IOVA not canonical", domain_request(d, 64'h0001_0000_0000_1000), FAULT_NOT_CANONICAL);
    expect_outcome("IOVA not canonical, high half", domain_request(d, 64'hFFFF_0000_0000_1000), FAULT_NOT_CANONICAL);
    expect_outcome("write to a read-only leaf", domain_request(d, path(1, 1, 1, 3), 0, 1), FAULT_FL_WRITE);
    expect_outcome("read of a read-only leaf", domain_request(d, path(1, 1, 1, 3)), 0);
    expect_outcome("write under a read-only level 2", domain_request(d, path(1, 1, 4, 0), 1, 1), FAULT_FL_WRITE);
    expect_outcome("execute of an XD page", domain_request(d, path(1, 1, 1, 4), 1, 0, 1), FAULT_FL_EXECUTE);
    expect_outcome("user access to a supervisor page", domain_request(d, path(1, 1, 1, 5)), FAULT_FL_USER);
    expect_outcome("supervisor access to a supervisor page", domain_request(d, path(1, 1, 1, 5), 1, 0, 0, 1), 0);
    expect_outcome("request with no access", domain_request(d, path(1, 1, 1, 1), 0, 0, 0), 0);
    expect_page("first-level 2 MB leaf", domain_request(d, path(1, 1, 5, 77), 1, 1, 1), nested ? 2'd0 : 2'd1, 1, 1, 1, d.did,
                nested);
    expect_page("first-level 1 GB leaf", domain_request(d, path(1, 6, 300, 77), 1, 1), nested ? 2'd0 : 2'd2, 1, 1, 1,
                d.did, nested);
    if (finished[$].completion.page != data_hpa(d, path(1, 6, 300, 77)) >> 12)
      fail($sformatf("1 GB page %010h does not carry the IOVA bits", finished[$].completion.page));

    if (!nested)
      return;

    // second-level outcomes of a nested walk
    expect_page("nested 1 GB over 1 GB", domain_request(d, path(1, 5, 5, 9), 1, 0, 1), 2, 1, 1, 1, d.did, 1);
    expect_page("nested 2 MB over 2 MB", domain_request(d, path(1, 4, 6, 9)), 1, 1, 1, 1, d.did, 1);
    map(d, path(1, 7, 0, 0), 0, 0, FL_RW | FL_US | FL_A | FL_D, SL_R);
    expect_outcome("nested final write not permitted", domain_request(d, path(1, 7, 0, 0), 1, 1), FAULT_SL_WRITE);
    map(d, path(1, 7, 0, 1), 0, 0, FL_RW | FL_US | FL_A | FL_D, SL_W);
    expect_outcome("nested final read not permitted", domain_request(d, path(1, 7, 0, 1)), FAULT_SL_READ);
    map(d, path(1, 7, 0, 2), 0, 0, FL_RW | FL_US | FL_A | FL_D, SL_R | SL_W);
    expect_outcome("nested final execute not permitted", domain_request(d, path(1, 7, 0, 2), 1, 0, 1), FAULT_SL_EXECUTE);
    map(d, path(1, 7, 0, 3));
    tables.write(tables.sl_entry(d.sl_root, 64'(data_gpa(d, path(1, 7, 0, 3))), 1), 0);
    expect_outcome("nested final entry absent", domain_request(d, path(1, 7, 0, 3)), FAULT_SL_NOT_PRESENT);
    map(d, path(1, 7, 0, 4));
    tables.update(tables.fl_entry(d.fl_root, d.sl_root, path(1, 7, 0, 4), 1), 64'h000F_0000_0000_0000, 0);
    expect_outcome("nested final address above 48 bits", domain_request(d, path(1, 7, 0, 4)), FAULT_GPA_RANGE);

    // a first-level table whose second-level mapping lacks R, or W for a flag update
    map(d, path(1, 8, 0, 0));
    entry = tables.fl_entry(d.fl_root, d.sl_root, path(1, 8, 0, 0), 1);
    tables.write(tables.sl_entry(d.sl_root, 64'(entry + TABLE_GPA_OFFSET), 1),
                 {12'h0, entry[51:12], 12'h000} | SL_W);
    expect_outcome("first-level table not readable", domain_request(d, path(1, 8, 0, 0)), FAULT_SL_READ);
    map(d, path(1, 9, 0, 0));
    entry = tables.fl_entry(d.fl_root, d.sl_root, path(1, 9, 0, 0), 2);
    tables.write(tables.sl_entry(d.sl_root, 64'(entry + TABLE_GPA_OFFSET), 1),
                 {12'h0, entry[51:12], 12'h000} | SL_R);
    tables.update(entry, 0, FL_A);
    expect_outcome("flag update in a read-only first-level table", domain_request(d, path(1, 9, 0, 0)),
                   FAULT_SL_TABLE_WRITE);
    map(d, path(5, 0, 0, 0));
    entry = tables.fl_entry(d.fl_root, d.sl_root, path(5, 0, 0, 0), 3);
    tables.write(tables.sl_entry(d.sl_root, 64'(entry + TABLE_GPA_OFFSET), 1), 0);
    expect_outcome("first-level table not mapped", domain_request(d, path(5, 0, 0, 0)), FAULT_SL_NOT_PRESENT);
  endtask

  task automatic second_level_faults(domain_t d);
    set_stamp();
    map(d, path(1, 1, 1, 1));
    tables.write(tables.sl_entry(d.sl_root, path(3, 0, 0, 0), 4), {12'h0, 40'h12345, 12'h0} | SL_R | SL_W | SL_PS);
    map(d, path(1, 1, 1, 3), 0, 0, 0, SL_R);
    map(d, path(1, 1, 1, 4), 0, 0, 0, SL_W);
    map(d, path(1, 1, 1, 5), 0, 0, 0, SL_R | SL_W);
    map(d, path(1, 1, 4, 0));
    tables.update(tables.sl_entry(d.sl_root, path(1, 1, 4, 0), 2), 0, SL_W);
    map(d, path(1, 1, 5, 0), 0, 1);
    map(d, path(1, 6, 0, 0), 0, 2);

    expect_outcome("second-level entry absent at level 4", domain_request(d, path(2, 0, 0, 0)), FAULT_SL_NOT_PRESENT);
    expect_outcome("second-level entry absent at level 3", domain_request(d, path(1, 2, 0, 0)), FAULT_SL_NOT_PRESENT);
    expect_outcome("second-level entry absent at level 2", domain_request(d, path(1, 1, 2, 0)), FAULT_SL_NOT_PRESENT);
    expect_outcome("second-level entry absent at level 1", domain_request(d, path(1, 1, 1, 2)), FAULT_SL_NOT_PRESENT);
    expect_outcome("second-level PS at level 4", domain_request(d, path(3, 0, 0, 0)), FAULT_SL_LEVEL4_PS);
    expect_outcome("address above 48 bits", domain_request(d, 64'h0001_0000_0000_1000), FAULT_GPA_RANGE);
    expect_outcome("second-level write not permitted", domain_request(d, path(1, 1, 1, 3), 1, 1), FAULT_SL_WRITE);
    expect_outcome("second-level read not permitted", domain_request(d, path(1, 1, 1, 4)), FAULT_SL_READ);
    expect_outcome("second-level execute not permitted", domain_request(d, path(1, 1, 1, 5), 0, 0, 1), FAULT_SL_EXECUTE);
    expect_outcome("write under a read-only level 2", domain_request(d, path(1, 1, 4, 0), 0, 1), FAULT_SL_WRITE);
    expect_outcome("read under a read-only level 2", domain_request(d, path(1, 1, 4, 0)), 0);
    expect_outcome("request with no access", domain_request(d, path(1, 1, 1, 4), 0, 0, 0), 0);
    expect_page("second-level 2 MB leaf", domain_request(d, path(1, 1, 5, 99)), 1, 1, 1, 1, d.did, 0);
    expect_page("second-level 1 GB leaf", domain_request(d, path(1, 6, 3, 99), 0, 1), 2, 1, 1, 1, d.did, 0);
    if (finished[$].completion.page != data_hpa(d, path(1, 6, 3, 99)) >> 12)
      fail($sformatf("1 GB page %010h does not carry the IOVA bits", finished[$].completion.page));
  endtask

  task automatic test_faults();
    domain_t  d;
    request_t r;
    bit [31:0] data;
    cycle_limit = 80000;
    start_unit();
    set_stamp();

    // context and PASID structures
    expect_outcome("root entry absent", make_request(16'h3000, 1, 1, path(1, 1, 1, 1)), FAULT_ROOT_NOT_PRESENT);
    tables.set_context(16'h2001, 0, 1, 3'd7);
    expect_outcome("context entry absent", make_request(16'h2001, 1, 1, path(1, 1, 1, 1)), FAULT_CONTEXT_NOT_PRESENT);
    tables.set_context(16'h2002, 1, 0, 3'd7);
    context_made[16'h2002] = 1;
    d = make_domain(16'h2002, 20'h0, 4, 16'h0022);
    expect_outcome("PASID with PASIDE 0", make_request(16'h2002, 1, 20'h3, path(1, 1, 1, 1)), FAULT_PASID_DISABLED);
    r = make_request(16'h2002, 0, 0, path(1, 1, 1, 1));
    r.pasid = 20'h5A5A5;
    expect_page("request without PASID ignores rc_req_pasid", r, 0, 1, 1, 1, 16'h0022, 0);
    tables.set_context(16'h2003, 1, 1, 3'd0);
    context_made[16'h2003] = 1;
    d = make_domain(16'h2003, 20'h40, 4, 16'h0023);
    expect_outcome("PASID beyond the directory", make_request(16'h2003, 1, 20'h2000, path(1, 1, 1, 1)), FAULT_PASID_RANGE);
    expect_outcome("PASID inside a small directory", make_request(16'h2003, 1, 20'h40, path(1, 1, 1, 1)), 0);
    tables.set_context(16'h2004, 1, 1, 3'd7);
    expect_outcome("PASID directory entry absent", make_request(16'h2004, 1, 20'h7, path(1, 1, 1, 1)), FAULT_DIRECTORY_ABSENT);
    tables.set_context(16'h2005, 1, 1, 3'd7);
    tables.set_pasid_entry(16'h2005, 20'h7, 0, 0, 0, 0, 0, 0, 0);
    expect_outcome("PASID entry absent", make_request(16'h2005, 1, 20'h7, path(1, 1, 1, 1)), FAULT_PASID_ENTRY_ABSENT);
    tables.set_context(16'h2006, 1, 1, 3'd7);
    tables.set_pasid_entry(16'h2006, 20'h1, 1, 5, 16'h0061, 0, 0, 1);
    tables.set_pasid_entry(16'h2006, 20'h2, 1, 1, 16'h0062, 0, tables.allocate(KIND_FIRST, 4), 1, 3'd2, 2'd1);
    tables.set_pasid_entry(16'h2006, 20'h3, 1, 2, 16'h0063, tables.allocate(KIND_SECOND, 4), 0, 1, 3'd3);
    tables.set_pasid_entry(16'h2006, 20'h4, 1, 0, 16'h0064, 0, 0, 1);
    expect_outcome("PGTT 5", make_request(16'h2006, 1, 20'h1, path(1, 1, 1, 1)), FAULT_PASID_ENTRY_BAD);
    expect_outcome("FLPM 1 with PGTT 1", make_request(16'h2006, 1, 20'h2, path(1, 1, 1, 1)), FAULT_PASID_ENTRY_BAD);
    expect_outcome("AW 3 with PGTT 2", make_request(16'h2006, 1, 20'h3, path(1, 1, 1, 1)), FAULT_PASID_ENTRY_BAD);
    expect_outcome("PGTT 0", make_request(16'h2006, 1, 20'h4, path(1, 1, 1, 1)), FAULT_PASID_ENTRY_BAD);
    if (finished[$].completion.did != 16'h0064)
      fail("fault after the PASID entry does not carry its DID");
    d = make_domain(16'h2007, 20'h1, 1, 16'h0071, 0);
    map(d, path(1, 1, 1, 1));
    expect_outcome("supervisor request with SRE 0", domain_request(d, path(1, 1, 1, 1), 1, 0, 0, 1), FAULT_SUPERVISOR);
    expect_outcome("user request with SRE 0", domain_request(d, path(1, 1, 1, 1)), 0);
    d = make_domain(16'h2007, 20'h2, 2, 16'h0072, 0);
    map(d, path(1, 1, 1, 1));
    expect_outcome("supervisor second-level request with SRE 0", domain_request(d, path(1, 1, 1, 1), 1, 0, 0, 1), 0);

    // paging structures of each translation type
    first_level_faults(make_domain(16'h2008, 20'h1, 1, 16'h0080));
    first_level_faults(make_domain(16'h2009, 20'h1, 3, 16'h0090));
    second_level_faults(make_domain(16'h200A, 20'h1, 2, 16'h00A0));

    // pass-through with and without PASID, and DID and nested in completions
    d = make_domain(16'h200B, 20'h1, 4, 16'h00B0);
    expect_page("pass-through", domain_request(d, 64'h0000_7654_3210_F000, 1, 1, 1, 1), 0, 1, 1, 1, 16'h00B0, 0);
    if (finished[$].completion.page != 40'h76_5432_10F)
      fail("pass-through page is not the IOVA");
    d = make_domain(16'h200C, 20'h0, 4, 16'h00C0);
    expect_page("pass-through without PASID", make_request(16'h200C, 0, 0, 64'h0000_0000_0123_4000), 0, 1, 1, 1,
                16'h00C0, 0);
    d = make_domain(16'h200D, 20'h3, 3, 16'h00D0);
    map(d, path(0, 0, 0, 9));
    expect_page("nested completion carries DID and nested", domain_request(d, path(0, 0, 0, 9)), 0, 1, 1, 1,
                16'h00D0, 1);

    // translation disabled
    wait_quiet();
    apb_write(REG_GCMD, 32'h0400_0000);
    check_register(REG_GSTS);
    for (int i = 0; i < 8; i++)
      send(make_request(16'(i * 977), i[0], 20'(i * 3), {16'h0, 36'(i * 123457), 12'h000}, i[1], i[2], i[0], i[1]));
    wait_quiet();
    for (int i = 0; i < 8; i++)
      if (finished[$ - i].completion.did != 0 || finished[$ - i].completion.page != finished[$ - i].request.iova[51:12])
        fail("translation disabled did not give the IOVA page");
    apb_write(REG_GCMD, 32'h8400_0000);
    flush_all();
    check_status_registers();

    // every case again in each slot
    read_latency_min = 4;
    read_latency_max = 4;
    for (int k = 0; k < slots; k++) begin
      occupy_slots(k);
      slot_faults(k);
      free_slots();
    end
  endtask

  // INVALIDATION
  // The descriptor beat is held in memory and released at a chosen cycle, so its
  // arrival can be placed in any cycle of a walk.
  task automatic release_fetch(bit [46:0] beat);
    held_fetch.delete(beat);
  endtask

  function automatic bit [46:0] next_queue_beat();
    bit [51:0] address = registers.queue_base() + 52'(queue_tail) * 32;
    return address[51:5];
  endfunction

  task automatic invalidate_types();
    domain_t d1;
    domain_t d2;
    domain_t d3;
    int      forwarded_before = inv_records.size();
    set_stamp();
    d1 = make_domain(16'h3100, 20'h1, 2, 16'h0031);
    d2 = make_domain(16'h3101, 20'h2, 1, 16'h0032);
    d3 = make_domain(16'h3102, 20'h3, 3, 16'h0033);
    for (int i = 0; i < 8; i++) begin
      map(d1, path(0, 1, 0, i));
      map(d2, path(0, 1, 0, i));
      map(d3, path(0, 1, 0, i));
    end
    for (int i = 0; i < 8; i++) begin
      send(domain_request(d1, path(0, 1, 0, i)));
      send(domain_request(d2, path(0, 1, 0, i)));
      send(domain_request(d3, path(0, 1, 0, i)));
    end
    wait_quiet();

    apb_write(REG_IECTL, 0);
    queue_descriptor(descriptor(1, 1));
    queue_descriptor(descriptor(2, 1));
    queue_descriptor(descriptor(2, 2, 16'h0031));
    queue_descriptor(descriptor(2, 3, 16'h0031, 0, path(0, 1, 0, 2), 1));
    queue_descriptor(descriptor(3, 0, 16'h3100, 20'h1, 64'h1234_5000));
    queue_descriptor(descriptor(4, 1));
    queue_descriptor(descriptor(6, 0, 16'h0032, 20'h2));
    queue_descriptor(descriptor(6, 1, 16'h0032, 20'h2, path(0, 1, 0, 4), 2));
    queue_descriptor(descriptor(7, 1, 16'h0033, 20'h3));
    queue_descriptor(descriptor(8, 1, 16'h3102, 20'h3, 64'h5678_9000));
    queue_descriptor(descriptor(9, 0, 16'h3101, 20'h2, 64'h0));
    drain_queue(1);
    if (inv_records.size() - forwarded_before != 8)
      fail($sformatf("%0d descriptors forwarded, the queue held 8 to forward", inv_records.size() - forwarded_before));
    wait_cycles(100);
    check_status_registers();
    apb_write(REG_ICS, 1);
    wait_cycles(100);
    check_status_registers();

    // a wait with IF alone completes without a memory write
    queue_descriptor(wait_descriptor(0, 1, 0, 0));
    waits_queued++;
    iwc_loose = 1;
    ring();
    begin
      bit [31:0] data = 0;
      int        polls = 0;
      while (!data[0] && polls < 50) begin
        apb_read(REG_ICS, data, 0);
        polls++;
      end
      if (!data[0])
        fail("wait with IF alone never set ICS.IWC");
      registers.iwc = 1;
      iwc_loose = 0;
      check_wait_order();
      complete_wait();
    end
    apb_write(REG_ICS, 1);
    apb_write(REG_IECTL, 32'h8000_0000);
  endtask

  // A wait and a forwarded descriptor both stay behind completions that the root complex holds.
  // Also the model counterexample: forwarded descriptor ahead of a completion.
  task automatic invalidate_ordering();
    domain_t d;
    int      first = taken_count;
    longint  last_held_take = 0;
    int      index;
    int      waits;
    int      forwarded = inv_records.size();
    set_stamp();
    d = make_domain(16'h3200, 20'h1, 2, 16'h0034);
    for (int i = 0; i < 8; i++)
      map(d, path(0, 2, 0, i));
    cpl_mode = MODE_HOLD;
    for (int i = 0; i < 8; i++)
      send(domain_request(d, path(0, 2, 0, i)));
    wait_cycles(800);
    index = descriptors.size();
    waits = waits_done;
    queue_descriptor(descriptor(2, 1));
    queue_wait();
    ring();
    wait_cycles(400);
    if (waits_done != waits || inv_records.size() != forwarded)
      fail("wait or forwarded descriptor went ahead of completions that the root complex held");
    cpl_mode = MODE_RANDOM;
    wait_taken(first + 8);
    for (int i = first; i < first + 8; i++)
      if (finished[i].taken > last_held_take)
        last_held_take = finished[i].taken;
    wait_quiet();
    if (descriptors.size() <= index || descriptors[index].shown < 0)
      fail("IOTLB descriptor behind held completions was never presented");
    else if (descriptors[index].shown <= last_held_take)
      fail($sformatf("IOTLB descriptor presented at %0d before held completions were taken (last at %0d)",
                     descriptors[index].shown, last_held_take));
    cpl_mode = MODE_ALWAYS;
  endtask

  // Remap pages and check that the root complex and the unit both drop the old page.
  // Second-review case 5: the root complex matches descriptors by the completion's DID.
  task automatic invalidate_remap();
    domain_t d1;
    domain_t d2;
    domain_t d3;
    set_stamp();
    d1 = make_domain(16'h3300, 20'h1, 2, 16'h0035);
    d2 = make_domain(16'h3301, 20'h2, 1, 16'h0036);
    d3 = make_domain(16'h3302, 20'h3, 3, 16'h0037);
    for (int i = 0; i < 4; i++) begin
      map(d1, path(0, 3, 0, i));
      map(d2, path(0, 3, 0, i));
      map(d3, path(0, 3, 0, i));
      send(domain_request(d1, path(0, 3, 0, i)));
      send(domain_request(d2, path(0, 3, 0, i)));
      send(domain_request(d3, path(0, 3, 0, i)));
    end
    wait_quiet();

    // page-selective within domain on a second-level domain
    begin_change();
    tables.sl_map(d1.sl_root, path(0, 3, 0, 1), 52'h777_0000_1000, 0, SL_R | SL_W);
    queue_descriptor(descriptor(2, 3, 16'h0035, 0, path(0, 3, 0, 1), 0));
    drain_queue();
    end_change();
    expect_page("remapped second-level page", domain_request(d1, path(0, 3, 0, 1)), 0, 1, 1, 0, 16'h0035, 0);

    // PASID-based page-selective on a first-level domain
    begin_change();
    tables.fl_map(d2.fl_root, 0, path(0, 3, 0, 2), 52'h777_0000_2000, 0, FL_US | FL_A | FL_D);
    queue_descriptor(descriptor(6, 1, 16'h0036, 20'h2, path(0, 3, 0, 2), 0));
    drain_queue();
    end_change();
    expect_page("remapped first-level page", domain_request(d2, path(0, 3, 0, 2)), 0, 1, 0, 1, 16'h0036, 0);

    // a second-level change under a nested domain, described by its guest address
    begin_change();
    tables.sl_map(d3.sl_root, 64'(data_gpa(d3, path(0, 3, 0, 3))), 52'h777_0000_3000, 0, SL_R | SL_W);
    queue_descriptor(descriptor(2, 3, 16'h0037, 0, 64'(data_gpa(d3, path(0, 3, 0, 3))), 0));
    drain_queue();
    end_change();
    expect_page("remapped nested page", domain_request(d3, path(0, 3, 0, 3)), 0, 1, 1, 0, 16'h0037, 1);
  endtask

  // Second-review case 1: a nested walk in flight is matched on DID alone by a
  // page-selective descriptor that carries a guest-physical address.
  task automatic invalidate_nested_match();
    domain_t   d;
    bit [46:0] beat;
    int        index;
    int        first = taken_count;
    set_stamp();
    d = make_domain(16'h3400, 20'h1, 3, 16'h0038);
    map(d, path(0, 4, 0, 0));
    flush_all();
    read_latency_min = 30;
    read_latency_max = 30;
    beat = next_queue_beat();
    held_fetch[beat] = 1;
    queue_descriptor(descriptor(2, 3, 16'h0038, 0, 64'(data_gpa(d, path(0, 4, 0, 0))), 0));
    queue_wait();
    ring();
    send(domain_request(d, path(0, 4, 0, 0)));
    wait (accepted_count > 0 && outstanding.num() > 0);
    wait_cycles(150);
    if (taken_count != first)
      fail("nested walk ended before the descriptor could meet it");
    begin_change();
    tables.sl_map(d.sl_root, 64'(data_gpa(d, path(0, 4, 0, 0))), 52'h777_0000_4000, 0, SL_R | SL_W);
    index = descriptors.size();
    release_fetch(beat);
    wait_taken(first + 1);
    wait_quiet();
    end_change();
    if (finished[first].completion.page != 40'h77_7000_04)
      fail($sformatf("nested walk met by a page-selective descriptor returned page %010h",
                     finished[first].completion.page));
    read_latency_min = 4;
    read_latency_max = 4;
  endtask

  function automatic void set_structure(int variant, int side, bit [51:0] l3_entry, bit [63:0] l3_value[2],
                                        bit [51:0] sl_roots[2], bit [51:0] context_entry,
                                        bit [63:0] context_value, bit [51:0] directories[2]);
    case (variant)
      0: tables.write(l3_entry, l3_value[side]);
      1: begin
        bit [51:0] address = tables.pasid_entry_address(16'h3500, 20'h1);
        bit [63:0] word0 = tables.read(address);
        word0[51:12] = sl_roots[side][51:12];
        tables.write(address, word0);
      end
      default: tables.write(context_entry, (context_value & ~64'h000F_FFFF_FFFF_F000) |
                                           {12'h0, directories[side][51:12], 12'h000});
    endcase
  endfunction

  // DR-1 and second-review case 3: the descriptor's arrival is swept across every
  // cycle of a miss walk, and a later walk must see the new tables. With a chosen
  // variant, that variant alone is swept over the first cycles of the walk.
  task automatic invalidate_sweep(int only_variant = -1, int last_delay = -1);
    domain_t   d;
    bit [51:0] l3_entry;
    bit [63:0] l3_value[2];
    bit [51:0] sl_roots[2];
    bit [51:0] directories[2];
    bit [51:0] context_entry;
    bit [63:0] context_value;
    int        length;
    bit [63:0] iova = path(0, 5, 0, 0);

    set_stamp();
    d = make_domain(16'h3500, 20'h1, 2, 16'h0039);
    map(d, iova);
    l3_entry = tables.sl_entry(d.sl_root, iova, 3);
    l3_value[0] = tables.read(l3_entry);
    begin
      bit [51:0] l2 = tables.new_second_level();
      bit [51:0] l1 = tables.new_second_level();
      l3_value[1] = {12'h0, l2[51:12], 12'h000} | SL_R | SL_W | SL_X;
      tables.write(l2 + 52'(9'(iova >> 21)) * 8, {12'h0, l1[51:12], 12'h000} | SL_R | SL_W | SL_X);
      tables.write(l1 + 52'(9'(iova >> 12)) * 8, 64'h0000_0888_0000_0000 | SL_R | SL_W);
    end
    sl_roots[0] = d.sl_root;
    sl_roots[1] = tables.new_second_level();
    tables.sl_map(sl_roots[1], iova, 52'h999_0000_0000, 0, SL_R);
    context_entry = tables.context_entry_address(16'h3500);
    context_value = tables.read(context_entry);
    directories[0] = {context_value[51:12], 12'h000};
    directories[1] = tables.allocate(KIND_DIRECTORY, 0);
    begin
      bit [51:0] table_page = tables.allocate(KIND_PASID, 0);
      bit [63:0] word0 = '0;
      tables.write(directories[1], {12'h0, table_page[51:12], 12'h001});
      word0[0] = 1;
      word0[4:2] = 3'd2;
      word0[8:6] = 3'd2;
      word0[51:12] = sl_roots[1][51:12];
      tables.write(table_page + 64, word0);
      tables.write(table_page + 72, 64'h0039);
    end
    flush_all();

    read_latency_min = 2;
    read_latency_max = 2;
    send(domain_request(d, iova));
    wait_quiet();
    length = int'(finished[$].taken - finished[$].accepted);
    note($sformatf("cold walk takes %0d cycles", length));

    if (last_delay < 0)
      last_delay = length + 2;
    for (int delay = 0; delay <= last_delay; delay++) begin
      int        variant = only_variant >= 0 ? only_variant : delay % 3;
      bit [46:0] beat;
      bit [46:0] flush_beat;
      int        waits = waits_done;
      int        first = taken_count;

      // the swept descriptor, its IOTLB follower and a wait; then a held flush
      beat = next_queue_beat();
      held_fetch[beat] = 1;
      case (variant)
        0: queue_descriptor(descriptor(2, 2, 16'h0039));
        1: queue_descriptor(descriptor(7, 1, 16'h0039, 20'h1));
        default: queue_descriptor(descriptor(1, 1));
      endcase
      queue_descriptor(descriptor(2, 2, 16'h0039));
      queue_wait();
      flush_beat = next_queue_beat();
      held_fetch[flush_beat] = 1;
      queue_descriptor(descriptor(1, 1));
      queue_descriptor(descriptor(2, 1));
      queue_wait();
      ring();

      send(domain_request(d, iova));
      wait (outstanding.num() > 0);
      wait_cycles(delay);
      begin_change();
      set_structure(variant, 1, l3_entry, l3_value, sl_roots, context_entry, context_value, directories);
      release_fetch(beat);
      wait_waits(waits + 1);
      end_change();

      // a later walk must see the new tables
      send(domain_request(d, iova));
      wait_taken(first + 2);

      // back to the first tables behind a full flush
      begin_change();
      set_structure(variant, 0, l3_entry, l3_value, sl_roots, context_entry, context_value, directories);
      release_fetch(flush_beat);
      wait_waits(waits + 2);
      end_change();
      wait_quiet();
    end
    read_latency_min = 4;
    read_latency_max = 4;
  endtask

  // model counterexamples: lookup before the valid clear (case 3 removed) and
  // tag write in the clear cycle with variant 0, nested slot not matched on
  // address (case 1 removed) with variant 1. A nested walk fills the
  // first-level cache while software changes a table under it, and the
  // descriptor fetch is released at each cycle of the walk. The walk after the
  // wait must see the new tables.
  task automatic invalidate_fill_race(int variant);
    domain_t    d;
    bit [63:0]  iova = path(0, 6, 0, 0);
    bit [63:0]  other = path(0, 6, 0, 1);
    bit [51:0]  changed;                       // entry that software rewrites
    bit [63:0]  value[2];
    bit [255:0] desc;
    bit [39:0]  new_page;
    int         length;

    set_stamp();
    d = make_domain(16'h3600 + 16'(variant), 20'h1, 3, 16'h003A + 16'(variant));
    map(d, iova);
    map(d, other);
    new_page = data_hpa(d, other) >> 12;
    if (variant == 0) begin
      // swap in the level-4 entry of a second tree that maps iova to the page of other
      bit [51:0] alternate = tables.new_first_level_table(d.sl_root, 4);
      tables.fl_map(alternate, d.sl_root, iova, data_gpa(d, other), 0, FL_RW | FL_US | FL_A | FL_D);
      changed = tables.fl_entry(d.fl_root, d.sl_root, iova, 4);
      value[0] = tables.read(changed);
      value[1] = tables.read(tables.fl_entry(alternate, d.sl_root, iova, 4));
      desc = descriptor(6, 1, d.did, d.pasid, iova, 0);
    end else begin
      // move the guest page of the leaf table to a copy that maps iova to the page of other
      bit [51:0] copy = tables.allocate(KIND_FIRST, 1);
      bit [63:0] pointer = tables.read(tables.fl_entry(d.fl_root, d.sl_root, iova, 2));
      bit [51:0] table_gpa = {pointer[51:12], 12'h000};
      bit [51:0] target = data_gpa(d, other);
      tables.write(copy + 52'(9'(iova >> 12)) * 8,
                   {12'h0, target[51:12], 12'h000} | FL_P | FL_RW | FL_US | FL_A | FL_D);
      changed = tables.sl_entry(d.sl_root, 64'(table_gpa), 1);
      value[0] = tables.read(changed);
      value[1] = {12'h0, copy[51:12], 12'h000} | SL_R | SL_W;
      desc = descriptor(2, 3, d.did, 0, 64'(table_gpa), 0);
    end
    flush_all();

    read_latency_min = 2;
    read_latency_max = 2;
    send(domain_request(d, iova));
    wait_quiet();
    length = int'(finished[$].taken - finished[$].accepted);
    note($sformatf("cold nested walk takes %0d cycles", length));
    flush_all();

    for (int delay = 0; delay <= length + 2; delay += variant ? 3 : 1) begin
      bit [46:0] beat;
      bit [46:0] flush_beat;
      int        waits = waits_done;
      int        first = taken_count;

      beat = next_queue_beat();
      held_fetch[beat] = 1;
      queue_descriptor(desc);
      queue_wait();
      flush_beat = next_queue_beat();
      held_fetch[flush_beat] = 1;
      queue_descriptor(descriptor(1, 1));
      queue_descriptor(descriptor(2, 1));
      queue_wait();
      ring();

      send(domain_request(d, iova));
      wait (outstanding.num() > 0);
      wait_cycles(delay);
      begin_change();
      tables.write(changed, value[1]);
      release_fetch(beat);
      wait_waits(waits + 1);
      end_change();

      send(domain_request(d, iova));
      wait_taken(first + 2);
      if (finished[$].completion.page != new_page)
        fail($sformatf("walk after the wait (descriptor at step %0d) returned %s, the new tables give page %010h",
                       delay, completion_text(finished[$].completion), new_page));

      // old tables back behind a full flush
      begin_change();
      tables.write(changed, value[0]);
      release_fetch(flush_beat);
      wait_waits(waits + 2);
      end_change();
      wait_quiet();
    end
    read_latency_min = 4;
    read_latency_max = 4;
  endtask

  // model counterexample: back-to-back broadcasts. Two forwarded descriptors
  // are fetched back to back with rc_inv_ready low, then a third that matches
  // a walk held at its leaf read. The held read returns the entry from before
  // the change, which memory may do for a read that it ordered first. All
  // three must be presented in order, and the walk must restart and see the
  // new entry.
  task automatic invalidate_back_to_back();
    domain_t   d;
    bit [63:0] iova = path(0, 9, 0, 0);
    bit [51:0] leaf;
    bit [46:0] beat;
    int        forwarded;
    int        waits;
    int        first;
    int        reads_before;
    int        at_release;

    set_stamp();
    d = make_domain(16'h3900, 20'h1, 1, 16'h003E);
    map(d, iova);
    flush_all();
    forwarded = inv_records.size();
    waits = waits_done;

    inv_mode = MODE_HOLD;
    queue_descriptor(descriptor(2, 2, 16'h0FFD));
    queue_descriptor(descriptor(6, 0, 16'h0FFD, 20'h7));
    ring();
    wait_cycles(60);
    if (!rc_inv_valid)
      fail("forwarded descriptor not presented while rc_inv_ready is low");

    leaf = leaf_entry(d, iova, 1);
    beat = leaf[51:5];
    held_beats[beat] = 1;
    first = taken_count;
    reads_before = id_reads[0];
    send(domain_request(d, iova));
    wait_read_issued(beat);
    begin_change();
    frozen_beats[beat] = memory.read_beat(beat);
    tables.fl_map(d.fl_root, 0, iova, 52'h777_0000_9000, 0, FL_RW | FL_US | FL_A | FL_D);
    queue_descriptor(descriptor(6, 1, d.did, d.pasid, iova, 0));
    queue_wait();
    ring();
    wait_cycles(60);
    at_release = id_reads[0] - reads_before;

    // the third broadcast may wait for the forward stage, so the read stays held until it has gone
    inv_mode = MODE_ALWAYS;
    wait_cycles(40);
    held_beats.delete(beat);
    wait_taken(first + 1);
    wait_waits(waits + 1);
    end_change();
    if (id_reads[0] - reads_before == at_release)
      fail("walk matched by a descriptor behind two held forwards was not restarted");
    if (finished[first].completion.page != 40'h77_7000_09)
      fail($sformatf("walk matched by a descriptor behind two held forwards returned %s",
                     completion_text(finished[first].completion)));
    if (inv_records.size() - forwarded != 3)
      fail($sformatf("%0d descriptors forwarded, three were queued", inv_records.size() - forwarded));
  endtask

  // model counterexample: restart without the hold. Context and PASID cache
  // flushes stream past one walk with no wait between them. A slot restarted
  // twice holds the next broadcast, so the walk ends within three starts and
  // long before the stream does.
  task automatic invalidate_restart_stream();
    domain_t   d;
    bit [63:0] iova = path(0, 8, 0, 0);
    int        stream = 24;
    int        cold;
    int        reads;
    int        fetched;
    int        first;

    set_stamp();
    d = make_domain(16'h3800, 20'h1, 2, 16'h003D);
    map(d, iova);
    read_latency_min = 20;
    read_latency_max = 20;
    flush_all();
    reads = id_reads[0];
    send(domain_request(d, iova));
    wait_quiet();
    cold = id_reads[0] - reads;
    flush_all();

    for (int i = 0; i < stream; i++)
      queue_descriptor(i % 2 ? descriptor(7, 1, d.did, d.pasid) : descriptor(1, 1));
    reads = id_reads[0];
    fetched = descriptors_fetched;
    first = taken_count;
    send(domain_request(d, iova));
    wait (outstanding.num() > 0);
    ring();
    wait_taken(first + 1);
    reads = id_reads[0] - reads;
    fetched = descriptors_fetched - fetched;
    note($sformatf("walk under a stream of flushes: %0d reads (cold walk %0d), %0d descriptors fetched", reads,
                   cold, fetched));
    if (fetched >= stream)
      fail("walk under a stream of flushes ended only after the stream");
    if (reads > 3 * cold)
      fail($sformatf("walk under a stream of flushes made %0d reads, three starts need at most %0d", reads, 3 * cold));
    queue_descriptor(descriptor(2, 2, d.did));
    drain_queue();
    read_latency_min = 4;
    read_latency_max = 4;
  endtask

  // Context fill caught around a context-cache flush, in slot 0 and the last
  // slot. Memory holds the walk's context read and the flush's fetch and
  // releases them up to 6 cycles apart either way. The held read returns the
  // context entry from before the change, so the fill carries the old entry.
  task automatic invalidate_context_fill();
    domain_t   d;
    bit [63:0] iova = path(0, 7, 0, 0);
    bit [51:0] context_entry;
    bit [63:0] context_value[2];
    bit [46:0] context_beat;
    int        order[2] = '{0, slots - 1};

    set_stamp();
    d = make_domain(16'h3700, 20'h1, 2, 16'h003C);
    map(d, iova);
    context_entry = tables.context_entry_address(d.sid);
    context_beat = context_entry[51:5];
    context_value[0] = tables.read(context_entry);
    begin
      bit [51:0] directory = tables.allocate(KIND_DIRECTORY, 0);
      bit [51:0] table_page = tables.allocate(KIND_PASID, 0);
      bit [51:0] sl_root = tables.new_second_level();
      bit [63:0] word0 = '0;
      tables.sl_map(sl_root, iova, 52'h999_0000_7000, 0, SL_R);
      tables.write(directory, {12'h0, table_page[51:12], 12'h001});
      word0[0] = 1;
      word0[4:2] = 3'd2;
      word0[8:6] = 3'd2;
      word0[51:12] = sl_root[51:12];
      tables.write(table_page + 64, word0);
      tables.write(table_page + 72, 64'h003C);
      tables.write(table_page + 128, word0);
      tables.write(table_page + 136, 64'h003C);
      context_value[1] = (context_value[0] & ~64'h000F_FFFF_FFFF_F000) | {12'h0, directory[51:12], 12'h000};
    end
    flush_all();

    foreach (order[n])
      for (int offset = -6; offset <= 6; offset++) begin
        int        k = order[n];
        int        waits = waits_done;
        int        first;
        bit [46:0] beat;

        occupy_slots(k);
        held_beats[context_beat] = 1;
        beat = next_queue_beat();
        held_fetch[beat] = 1;
        queue_descriptor(descriptor(1, 1));
        queue_wait();
        ring();
        send(domain_request(d, iova));
        wait_read_issued(context_beat);
        wait (fetch_outstanding);
        wait_cycles(4);

        begin_change();
        frozen_beats[context_beat] = memory.read_beat(context_beat);
        tables.write(context_entry, context_value[1]);
        if (offset < 0) begin
          release_fetch(beat);
          wait_cycles(-offset);
          held_beats.delete(context_beat);
        end else begin
          held_beats.delete(context_beat);
          wait_cycles(offset);
          release_fetch(beat);
        end
        free_slots();
        wait_waits(waits + 1);
        end_change();

        // The walks after the wait must use the new context entry. PASID 2
        // exists only in the new directory and has no PASID cache entry, so
        // its walk reads the directory named by the cached context entry.
        first = taken_count;
        send(domain_request(d, iova));
        send(make_request(d.sid, 1, 20'h2, iova));
        wait_taken(first + 2);
        for (int i = finished.size() - 2; i < finished.size(); i++)
          if (finished[i].completion.page != 40'h99_9000_07)
            fail($sformatf("slot %0d, fetch released %0d cycles after the context read: walk of PASID %0h after the flush returned %s",
                           k, offset, finished[i].request.pasid, completion_text(finished[i].completion)));

        begin_change();
        tables.write(context_entry, context_value[0]);
        queue_descriptor(descriptor(1, 1));
        queue_descriptor(descriptor(2, 1));
        drain_queue();
        end_change();
        wait_quiet();
      end
  endtask

  // A page-selective descriptor meets a slot whose walk has ended and whose
  // completion waits for rc_cpl_ready. The leaf read returns the entry from
  // before a remap, and the fetch is released at each cycle from two cycles
  // before the leaf read returns to past rc_cpl_valid. A walk that had ended
  // must not restart, its completion comes once and is taken before the
  // descriptor is forwarded. A walk still busy restarts and returns the new
  // page.
  task automatic invalidate_held_completion();
    domain_t   d;
    bit [63:0] iova = path(0, 10, 0, 0);
    bit [51:0] pages[2] = '{52'h777_0000_A000, 52'h777_0000_B000};
    bit [51:0] leaf;
    bit [46:0] leaf_beat;
    longint    start;
    int        length;
    int        ended = 0;
    int        first = taken_count;

    set_stamp();
    d = make_domain(16'h3A00, 20'h1, 2, 16'h003F);
    tables.sl_map(d.sl_root, iova, pages[0], 0, SL_R | SL_W);
    leaf = tables.sl_entry(d.sl_root, iova, 1);
    leaf_beat = leaf[51:5];
    send(domain_request(d, iova));
    wait_quiet();

    // leaf return to rc_cpl_valid
    held_beats[leaf_beat] = 1;
    send(domain_request(d, iova));
    wait_read_issued(leaf_beat);
    start = cycle;
    held_beats.delete(leaf_beat);
    wait_taken(first + 2);
    length = int'(finished[$].first_valid - start);

    for (int delay = -2; delay <= length + 6; delay++) begin
      int        current = (delay + 2) % 2;
      int        waits = waits_done;
      int        index = descriptors.size();
      bit [46:0] beat;
      int        reads;
      bit        restarted;

      cpl_mode = MODE_HOLD;
      first = taken_count;
      held_beats[leaf_beat] = 1;
      beat = next_queue_beat();
      held_fetch[beat] = 1;
      queue_descriptor(current ? descriptor(6, 1, d.did, d.pasid, iova, 0) : descriptor(2, 3, d.did, 0, iova, 0));
      queue_wait();
      ring();
      send(domain_request(d, iova));
      wait_read_issued(leaf_beat);
      wait (fetch_outstanding);
      reads = id_reads[blocked];

      begin_change();
      frozen_beats[leaf_beat] = memory.read_beat(leaf_beat);
      tables.sl_map(d.sl_root, iova, pages[1 - current], 0, SL_R | SL_W);
      if (delay < 0) begin
        release_fetch(beat);
        wait_cycles(-delay);
        held_beats.delete(leaf_beat);
      end else begin
        held_beats.delete(leaf_beat);
        wait_cycles(delay);
        release_fetch(beat);
      end
      wait_cycles(30);
      cpl_mode = MODE_ALWAYS;
      wait_waits(waits + 1);
      end_change();
      wait_quiet();

      restarted = id_reads[blocked] != reads;
      if (taken_count != first + 1 || descriptors.size() <= index) begin
        fail($sformatf("held completion, fetch at %0d: %0d completions, %0d descriptors fetched", delay,
                       taken_count - first, descriptors.size() - index));
        continue;
      end
      if (restarted && finished[first].first_valid <= descriptors[index].fetched)
        fail($sformatf("held completion, fetch at %0d: walk restarted after its completion was valid (cycle %0d, descriptor at %0d)",
                       delay, finished[first].first_valid, descriptors[index].fetched));
      if (!restarted && descriptors[index].shown <= finished[first].taken)
        fail($sformatf("held completion, fetch at %0d: descriptor forwarded at %0d before the completion of the ended walk was taken at %0d",
                       delay, descriptors[index].shown, finished[first].taken));
      if (restarted && finished[first].completion.page != pages[1 - current][51:12])
        fail($sformatf("held completion, fetch at %0d: restarted walk returned %s, the new entry gives page %010h",
                       delay, completion_text(finished[first].completion), pages[1 - current][51:12]));
      if (!restarted)
        ended++;
    end
    note($sformatf("held completion: rc_cpl_valid %0d cycles after the leaf read, %0d of %0d fetches met an ended walk",
                   length, ended, length + 9));
  endtask

  // A descriptor meets a slot while its level-3 read is on the way to the AR
  // channel. The held level-4 read returns the entry from before a swap of the
  // level-3 table, and the fetch is released at each cycle from four cycles
  // before that return to past the level-3 read's AR handshake, once with
  // ARREADY high and once with ARREADY low for the first 12 cycles. A read
  // offered on AR must be issued and its data dropped, and the walk must
  // restart and complete once with the page below the new table.
  task automatic invalidate_read_path();
    domain_t   d;
    bit [63:0] iova = path(0, 11, 0, 0);
    bit [51:0] pages[2] = '{52'h777_0000_C000, 52'h777_0000_D000};
    bit [51:0] l4_entry;
    bit [46:0] l4_beat;
    bit [63:0] l4_value[2];
    bit [51:0] l3_entries[2];
    int        holds[$] = '{0, 12};
    int        current = 0;
    int        issued = 0;
    int        steps = 0;
    int        way;
    longint    start;

    set_stamp();
    d = make_domain(16'h3B00, 20'h1, 2, 16'h0040);
    tables.sl_map(d.sl_root, iova, pages[0], 0, SL_R | SL_W);
    l4_entry = tables.sl_entry(d.sl_root, iova, 4);
    l4_beat = l4_entry[51:5];
    l4_value[0] = tables.read(l4_entry);
    l3_entries[0] = tables.sl_entry(d.sl_root, iova, 3);
    begin
      bit [51:0] l3 = tables.allocate(KIND_SECOND, 3);
      l4_value[1] = {12'h0, l3[51:12], 12'h000} | SL_R | SL_W | SL_X;
      tables.write(l4_entry, l4_value[1]);
      tables.sl_map(d.sl_root, iova, pages[1], 0, SL_R | SL_W);
      l3_entries[1] = tables.sl_entry(d.sl_root, iova, 3);
      tables.write(l4_entry, l4_value[0]);
    end
    read_latency_min = 8;
    read_latency_max = 8;
    send(domain_request(d, iova));
    wait_quiet();

    // level-4 return to the level-3 AR handshake, paging caches empty
    queue_descriptor(descriptor(2, 2, d.did));
    drain_queue();
    watched_beat = l3_entries[0][51:5];
    watched_issued_at = -1;
    held_beats[l4_beat] = 1;
    send(domain_request(d, iova));
    wait_read_issued(l4_beat);
    start = cycle;
    held_beats.delete(l4_beat);
    wait_quiet();
    way = int'(watched_issued_at - start);

    foreach (holds[h])
      for (int delay = -4; delay <= way + holds[h] + 4; delay++) begin
        int        waits = waits_done;
        int        first = taken_count;
        int        fetched = descriptors_fetched;
        bit [46:0] beat;

        // paging caches cleared, the swept descriptor held
        queue_descriptor(descriptor(2, 2, d.did));
        beat = next_queue_beat();
        held_fetch[beat] = 1;
        queue_descriptor(descriptor(2, 2, d.did));
        queue_wait();
        ring();
        wait (descriptors_fetched > fetched && fetch_outstanding);
        held_beats[l4_beat] = 1;
        send(domain_request(d, iova));
        wait_read_issued(l4_beat);

        begin_change();
        frozen_beats[l4_beat] = memory.read_beat(l4_beat);
        tables.write(l4_entry, l4_value[1 - current]);
        watched_beat = l3_entries[current][51:5];
        watched_offers = 0;
        watched_issues = 0;
        if (delay < 0) begin
          release_fetch(beat);
          wait_cycles(-delay);
        end
        held_beats.delete(l4_beat);
        if (holds[h] > 0)
          ar_mode = MODE_HOLD;
        fork
          begin
            wait_cycles(holds[h]);
            ar_mode = MODE_ALWAYS;
          end
          begin
            if (delay >= 0) begin
              wait_cycles(delay);
              release_fetch(beat);
            end
          end
        join
        wait_waits(waits + 1);
        end_change();
        wait_quiet();

        if (watched_offers > 0 && watched_issues != 1)
          fail($sformatf("ARREADY low %0d cycles, fetch at %0d: level-3 read offered on AR for %0d cycles and issued %0d times",
                         holds[h], delay, watched_offers, watched_issues));
        if (taken_count != first + 1)
          fail($sformatf("ARREADY low %0d cycles, fetch at %0d: %0d completions", holds[h], delay, taken_count - first));
        else if (finished[first].completion.page != pages[1 - current][51:12])
          fail($sformatf("ARREADY low %0d cycles, fetch at %0d: walk met by the descriptor returned %s, the new table gives page %010h",
                         holds[h], delay, completion_text(finished[first].completion), pages[1 - current][51:12]));
        issued += watched_issues;
        steps++;
        current = 1 - current;
      end
    watched_beat = '0;
    note($sformatf("read path: level-3 AR handshake %0d cycles after the level-4 return, the stale read issued in %0d of %0d steps",
                   way, issued, steps));
    read_latency_min = 4;
    read_latency_max = 4;
  endtask

  // A walk meets two descriptors, the first while it waits for its
  // second-level probe and the second while the restarted walk waits for its
  // first read. The level-2 entry above the leaf is swapped between two leaf
  // tables while the second-level cache holds the old pointer, and memory
  // holds the old leaf and the level-4 entry until both broadcasts have gone.
  // The walk must never have two reads outstanding, and must complete once
  // with the page below the new table. The first fetch is released at each
  // cycle from the acceptance to past the leaf read's AR handshake, and the
  // second follows it at memory latency.
  task automatic invalidate_second_probe();
    domain_t   d;
    bit [63:0] iova = path(0, 12, 0, 0);
    bit [51:0] pages[2] = '{52'h777_0001_0000, 52'h777_0001_1000};
    bit [51:0] l2_entry;
    bit [63:0] l2_value[2];
    bit [46:0] leaf_beats[2];
    bit [46:0] top_beat;
    bit [51:0] address;
    int        current = 0;
    int        accepted;
    int        way;
    longint    start;

    set_stamp();
    d = make_domain(16'h3C00, 20'h1, 2, 16'h0041);
    tables.sl_map(d.sl_root, iova, pages[0], 0, SL_R | SL_W);
    l2_entry = tables.sl_entry(d.sl_root, iova, 2);
    l2_value[0] = tables.read(l2_entry);
    address = tables.sl_entry(d.sl_root, iova, 1);
    leaf_beats[0] = address[51:5];
    address = tables.sl_entry(d.sl_root, iova, 4);
    top_beat = address[51:5];
    begin
      bit [51:0] l1 = tables.allocate(KIND_SECOND, 1);
      l2_value[1] = {12'h0, l1[51:12], 12'h000} | SL_R | SL_W | SL_X;
      tables.write(l2_entry, l2_value[1]);
      tables.sl_map(d.sl_root, iova, pages[1], 0, SL_R | SL_W);
      address = tables.sl_entry(d.sl_root, iova, 1);
      leaf_beats[1] = address[51:5];
      tables.write(l2_entry, l2_value[0]);
    end
    read_latency_min = 2;
    read_latency_max = 2;
    send(domain_request(d, iova));
    wait_quiet();

    // acceptance to the leaf read's AR handshake, caches warm
    watched_beat = leaf_beats[0];
    watched_issued_at = -1;
    accepted = accepted_count;
    send(domain_request(d, iova));
    wait (accepted_count > accepted);
    start = cycle;
    wait_quiet();
    way = int'(watched_issued_at - start);

    for (int delay = 0; delay <= way + 2; delay++) begin
      int        waits = waits_done;
      int        first = taken_count;
      int        fetched = descriptors_fetched;
      bit [46:0] beat;

      beat = next_queue_beat();
      held_fetch[beat] = 1;
      queue_descriptor(descriptor(2, 3, d.did, 0, iova, 0));
      queue_descriptor(descriptor(2, 3, d.did, 0, iova, 0));
      queue_wait();
      ring();
      wait (fetch_outstanding);
      held_beats[leaf_beats[current]] = 1;
      held_beats[top_beat] = 1;
      begin_change();
      tables.write(l2_entry, l2_value[1 - current]);
      accepted = accepted_count;
      send(domain_request(d, iova));
      wait (accepted_count > accepted);
      wait_cycles(delay);
      release_fetch(beat);
      wait (descriptors_fetched > fetched + 1);
      wait_cycles(40);
      held_beats.delete(leaf_beats[current]);
      held_beats.delete(top_beat);
      wait_waits(waits + 1);
      end_change();
      wait_quiet();

      if (taken_count != first + 1)
        fail($sformatf("two descriptors, first fetch at %0d: %0d completions", delay, taken_count - first));
      else if (finished[first].completion.page != pages[1 - current][51:12])
        fail($sformatf("two descriptors, first fetch at %0d: walk returned %s, the new table gives page %010h",
                       delay, completion_text(finished[first].completion), pages[1 - current][51:12]));
      current = 1 - current;
    end
    watched_beat = '0;
    note($sformatf("second-level probe: leaf AR %0d cycles after the acceptance", way));
    read_latency_min = 4;
    read_latency_max = 4;
  endtask

  // A second-level walk in slot k meets two PASID-based descriptors, which
  // keep the second-level cache. Earlier walks leave the probe's start level
  // at 2 while only the level-4 entry on the path is cached, so the probe
  // climbs three levels and its result comes late enough to meet the
  // restarted walk. The first fetch is released at each cycle from the
  // acceptance to past the level-3 read's AR handshake, and memory holds that
  // read until both broadcasts have gone. The walk must never have two reads
  // outstanding and must complete once. Each step walks a new level-3 index
  // under the same start entry, so the steps need no flush, and the blockers
  // match no descriptor and stay for the whole sweep.
  task automatic invalidate_probe_climb(int k);
    domain_t   d;
    bit [63:0] iova;
    bit [51:0] address;
    bit [46:0] l3_beat;
    bit [46:0] held[$];
    int        fetched;
    int        first;
    int        way;

    set_stamp();
    d = make_domain(16'h3D00 + 16'(k), 20'h1, 2, 16'h0042 + 16'(k) * 16'h0100);
    for (int i = 1; i < 128; i += 4)
      map(d, path(0, i, 0, 0));
    read_latency_min = 2;
    read_latency_max = 2;
    if (k > 0)
      occupy_warm(k);
    send_descriptor(descriptor(2, 2, d.did));
    first = taken_count;
    send(domain_request(d, path(0, 1, 0, 0)));
    wait_taken(first + 1);

    // acceptance to the level-3 AR handshake, without descriptors
    begin
      int     accepted = accepted_count;
      longint start;
      address = tables.sl_entry(d.sl_root, path(0, 5, 0, 0), 3);
      watched_beat = address[51:5];
      watched_issued_at = -1;
      first = taken_count;
      send(domain_request(d, path(0, 5, 0, 0)));
      wait (accepted_count > accepted);
      start = cycle;
      wait_taken(first + 1);
      way = int'(watched_issued_at - start);
      watched_beat = '0;
    end

    // every pair is queued at once, and memory holds the first fetch of each
    fetched = descriptors_fetched;
    for (int delay = 0; delay <= way + 2; delay++) begin
      held.push_back(next_queue_beat());
      held_fetch[held[$]] = 1;
      queue_descriptor(descriptor(6, 0, d.did, d.pasid));
      queue_descriptor(descriptor(6, 0, d.did, d.pasid));
    end
    ring();

    foreach (held[delay]) begin
      int accepted = accepted_count;
      iova = path(0, 9 + 4 * delay, 0, 0);
      address = tables.sl_entry(d.sl_root, iova, 3);
      l3_beat = address[51:5];
      first = taken_count;
      wait (descriptors_fetched == fetched + 2 * delay && fetch_outstanding);
      held_beats[l3_beat] = 1;
      send(domain_request(d, iova));
      wait (accepted_count > accepted);
      wait_cycles(delay);
      release_fetch(held[delay]);
      wait (descriptors_fetched == fetched + 2 * delay + 2);
      wait_cycles(40);
      held_beats.delete(l3_beat);
      wait_taken(first + 1);
      wait_cycles(10);
      if (taken_count != first + 1)
        fail($sformatf("slot %0d, climbing probe, first fetch at %0d: %0d completions", k, delay, taken_count - first));
    end
    if (k > 0)
      free_slots();
    note($sformatf("climbing probe in slot %0d: level-3 AR %0d cycles after the acceptance", k, way));
    read_latency_min = 4;
    read_latency_max = 4;
  endtask

  // PASID-BASED GRANULARITY
  // A PASID-based IOTLB descriptor with G 2 or 3 reaches a first-level walk
  // after its PASID entry has returned and before its leaf. It matches on DID
  // and PASID alone, so a walk of another PASID or DID reads each of its
  // eight entries once, and a walk of its own DID and PASID restarts.
  task automatic pasid_granularity_case(domain_t d, bit [63:0] iova, bit [1:0] granularity, bit [15:0] did,
                                        bit [19:0] pasid);
    bit [51:0] entries[$];
    bit [46:0] pasid_beat;
    bit        restart = did == d.did && pasid == d.pasid;
    string     what = $sformatf("PASID-based IOTLB G %0d, DID %04h PASID %05h", granularity, did, pasid);
    int        first = taken_count;
    int        fetched;
    int        reads;
    longint    start;

    flush_all();
    entries = '{tables.root_entry_address(d.sid), tables.context_entry_address(d.sid),
                tables.directory_entry_address(d.sid, d.pasid), tables.pasid_entry_address(d.sid, d.pasid)};
    for (int level = 4; level >= 1; level--)
      entries.push_back(tables.fl_entry(d.fl_root, 0, iova, level));
    pasid_beat = entries[3][51:5];
    read_latency_min = 150;
    read_latency_max = 150;
    reads = slot_reads;
    start = cycle;
    send(domain_request(d, iova));

    // descriptor queued once the PASID entry has returned
    while (!beat_returned.exists(pasid_beat) || beat_returned[pasid_beat] <= start) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("%s: PASID entry never returned", what));
        break;
      end
    end
    fetched = descriptors_fetched;
    queue_descriptor(descriptor(6, granularity, did, pasid));
    ring();
    while (descriptors_fetched == fetched && cycle - start < 4000)
      @(posedge clk);
    if (descriptors_fetched == fetched || taken_count != first)
      fail($sformatf("%s: the walk ended before the descriptor was fetched", what));

    wait_taken(first + 1);
    wait_quiet();
    reads = slot_reads - reads;
    foreach (entries[i])
      if (!beat_returned.exists(entries[i][51:5]) || beat_returned[entries[i][51:5]] <= start)
        fail($sformatf("%s: entry at %013h never read", what, entries[i]));
    if (restart && reads <= entries.size())
      fail($sformatf("%s: walk of DID %04h PASID %05h made %0d reads, so it was not restarted", what, d.did, d.pasid,
                     reads));
    if (!restart && reads != entries.size())
      fail($sformatf("%s: walk of DID %04h PASID %05h made %0d reads, %0d without a restart", what, d.did, d.pasid,
                     reads, entries.size()));
    note($sformatf("%s: %0d reads", what, reads));
  endtask

  task automatic test_pasid_granularity();
    domain_t   d;
    bit [63:0] iova = path(1, 2, 3, 4);
    cycle_limit = 40000;
    start_unit();
    set_stamp();
    d = make_domain(16'h3E05, 20'h3AF, 1, 16'h0901);
    map(d, iova);
    pasid_granularity_case(d, iova, 3, 16'h0901, 20'h478);
    pasid_granularity_case(d, iova, 2, 16'h0901, 20'h478);
    pasid_granularity_case(d, iova, 3, 16'h0902, 20'h3AF);
    pasid_granularity_case(d, iova, 3, 16'h0901, 20'h3AF);
    pasid_granularity_case(d, iova, 2, 16'h0901, 20'h3AF);
    drain_queue();
    check_status_registers();
  endtask

  task automatic test_invalidate();
    cycle_limit = 300000;
    read_latency_min = 4;
    read_latency_max = 4;
    start_unit(1, 2);
    invalidate_types();
    invalidate_ordering();
    invalidate_remap();
    invalidate_nested_match();
    invalidate_sweep();

    // context and PASID fills in flight at every cycle of the flush
    invalidate_sweep(2, 40);
    invalidate_sweep(1, 40);
    wait_quiet();
    check_status_registers();

    // model counterexamples
    invalidate_fill_race(0);
    invalidate_fill_race(1);
    invalidate_back_to_back();
    invalidate_restart_stream();
    invalidate_context_fill();
    wait_quiet();
    check_status_registers();

    // completion path and read path
    invalidate_held_completion();
    invalidate_read_path();
    invalidate_second_probe();
    wait_quiet();
    check_status_registers();

    // descriptor matching and a climbing second-level probe in each slot
    for (int k = 0; k < slots; k++) begin
      slot_invalidations(k);
      invalidate_probe_climb(k);
    end
    drain_queue();
    wait_quiet();
    check_status_registers();
  endtask

  // STORM (DR-8)
  // Page-selective descriptors of one domain arrive against a sustained workload
  // of two domains. Every completion must come within the latency bound, and the
  // other domain must keep completing while the storm lasts.
  task automatic test_storm();
    domain_t d_storm;
    domain_t d_other;
    longint  storm_start;
    longint  storm_end;
    longint  last_other = 0;
    longint  longest_gap = 0;
    int      other_done = 0;
    int      waits;
    cycle_limit = 60000;
    read_latency_min = 12;
    read_latency_max = 20;
    read_reorder = 1;
    done_delay_max = 6;
    start_unit(1, 1);
    set_stamp();
    d_storm = make_domain(16'h4000, 20'h1, 2, 16'h0050);
    d_other = make_domain(16'h4100, 20'h1, 3, 16'h0051);
    for (int i = 0; i < 64; i++) begin
      map(d_storm, path(0, 1, i / 8, i));
      map(d_other, path(0, 1, 0, i));
    end
    latency_limit = 3000;
    for (int i = 0; i < 700; i++) begin
      if (i % 2 == 0)
        send(domain_request(d_storm, path(0, 1, (i / 2 % 64) / 8, i / 2 % 64), 1, i % 5 == 0));
      else
        send(domain_request(d_other, path(0, 1, 0, (i * 7) % 64)));
    end
    wait_taken(150);

    waits = waits_done;
    for (int i = 0; i < 120; i++)
      queue_descriptor(descriptor(2, 3, 16'h0050, 0, path(0, 1, (i % 64) / 8, i % 64), 6'(i % 3)));
    queue_wait();
    ring();
    storm_start = cycle;
    while (waits_done == waits) begin
      @(posedge clk);
      if (finished.size() > 0 && finished[$].request.sid == 16'h4100 && finished[$].taken > last_other) begin
        if (last_other > 0 && finished[$].taken - last_other > longest_gap)
          longest_gap = finished[$].taken - last_other;
        last_other = finished[$].taken;
        other_done++;
      end
      if (cycle - storm_start > 30000) begin
        fail("invalidation storm did not finish");
        break;
      end
    end
    storm_end = cycle;
    note($sformatf("storm of 120 descriptors took %0d cycles, %0d completions of the other domain, longest gap %0d",
                   storm_end - storm_start, other_done, longest_gap));
    if (other_done == 0 && send_queue.size() > 0)
      fail("no completion of the other domain during the storm");
    if (longest_gap > 1500)
      fail($sformatf("other domain waited %0d cycles for a completion during the storm", longest_gap));
    wait_quiet(40000);
    latency_limit = 0;
    check_status_registers();
  endtask

  // PAGE REQUESTS
  function automatic page_request_t page_request(bit [15:0] sid, bit pasid_valid, bit [19:0] pasid,
                                                 bit [51:0] address, bit last, bit [8:0] group);
    page_request_t p;
    p.sid = sid;
    p.pasid_valid = pasid_valid;
    p.pasid = pasid;
    p.address = address;
    p.read = address[0];
    p.write = address[1];
    p.exec = address[2];
    p.priv = address[3];
    p.last = last;
    p.group = group;
    return p;
  endfunction

  task automatic wait_pages(int limit = 5000);
    longint start = cycle;
    while (prq_queue.size() > 0 || presenting_page || page_model.waiting.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("page requests not written");
        break;
      end
    end
  endtask

  task automatic test_page_requests();
    bit [31:0] data;
    int        waits;
    cycle_limit = 30000;
    start_unit();
    apb_write(REG_PECTL, 0);

    // ordinary requests
    for (int i = 0; i < 12; i++)
      prq_queue.push_back(page_request(16'h0500 + 16'(i), i % 3 != 0, 20'(i * 4099), 52'(i * 52'h1_2345_6789) ^ 52'(i),
                                       i % 4 == 3, 9'(i * 37)));
    wait_pages();
    wait_quiet();
    check_status_registers();

    // full queue: three entries left, so later requests are dropped and answered
    // second-review case 6: page group response on overflow
    apb_write(REG_PQH, {13'h0, 14'((int'(registers.pqt) + 4) % registers.page_queue_entries()), 5'h0});
    done_hold = 1;
    for (int i = 0; i < 6; i++)
      prq_queue.push_back(page_request(16'h0600, i != 5, 20'h77, 52'h1000 + 52'(i), i == 3 || i == 5, 9'(100 + i)));
    wait_pages();
    wait_cycles(100);
    if (page_model.responses.size() != 0)
      fail("page group responses for dropped requests not forwarded");
    waits = waits_done;
    queue_wait();
    ring();
    wait_cycles(400);
    if (waits_done != waits)
      fail("wait completed before the page group responses were done");
    done_hold = 0;
    wait_waits(waits + 1);
    wait_quiet();
    check_status_registers();
    apb_write(REG_PRS, 32'h7);
    wait_cycles(60);
    check_status_registers();

    // write error: the request is dropped and PWE set, the tail stays
    apb_write(REG_PQH, {13'h0, registers.pqt, 5'h0});
    begin
      bit [51:0] slot_address = page_model.next_address();
      memory.write_error[slot_address[51:5]] = 2'b10;
      prq_queue.push_back(page_request(16'h0700, 0, 20'hA_5A5A, 52'h5_5555, 0, 9'h5));
      wait_pages();
      wait_quiet();
      check_status_registers();
      memory.write_error.delete(slot_address[51:5]);
    end
    prq_queue.push_back(page_request(16'h0701, 1, 20'h3, 52'h6_6666, 1, 9'h6));
    wait_pages();
    wait_quiet();
    check_status_registers();

    // back-pressure on the write channels
    aw_mode = MODE_RANDOM;
    w_mode = MODE_RANDOM;
    write_latency_min = 1;
    write_latency_max = 12;
    for (int i = 0; i < 24; i++)
      prq_queue.push_back(page_request(16'(i * 313), i[0], 20'(i * 77), 52'($urandom) << 12 | 52'(i), i[1], 9'(i)));
    wait_pages();
    wait_quiet();
    aw_mode = MODE_ALWAYS;
    w_mode = MODE_ALWAYS;
    apb_write(REG_PRS, 32'h7);
    apb_write(REG_PECTL, 32'h8000_0000);
    wait_cycles(60);
    check_status_registers();

    // unlisted addresses
    apb_read(12'h004, data);
    apb_read(12'h0F0, data);
    apb_read(12'hFFC, data);
    apb_write(12'h200, 32'hFFFF_FFFF);
    apb_read(REG_VER, data);
    apb_read(REG_CAP + 4, data);
    apb_read(REG_ECAP, data);
    apb_read(REG_ECAP + 4, data);
    apb_write(REG_VER, 32'hFFFF_FFFF);
    apb_read(REG_VER, data);
  endtask

  // PAGE REQUEST WRITE ERRORS
  // Every write to the page request queue ends with an error response. Each
  // request with last 1 must still get a Success page group response, which
  // a later wait counts until it is done. The done pulses are held, and the
  // last response is also held on rc_inv while the wait is fetched. The unit
  // may hold rc_prq_ready low while its response waits, so only the last
  // request meets a held rc_inv.
  task automatic wait_responses_taken(int limit = 2000);
    longint start = cycle;
    while (page_model.responses.size() > 0 && cycle - start < limit)
      @(posedge clk);
  endtask

  task automatic page_write_error_case(bit [1:0] resp);
    bit [51:0]     base = registers.page_queue_base();
    page_request_t requests[$];
    int            answered = 0;
    int            shown = inv_records.size();
    int            waits = waits_done;
    string         what = resp == 2'b10 ? "SLVERR" : "DECERR";

    for (int i = 0; i < registers.page_queue_entries(); i++)
      memory.write_error[base[51:5] + 47'(i)] = resp;
    requests.push_back(page_request(16'h0A10, 1, 20'h4_1235, 52'h0_1234_5671, 1, 9'h021));
    requests.push_back(page_request(16'h0A11, 1, 20'h0_0ABC, 52'h0_2345_6782, 0, 9'h0A2));
    requests.push_back(page_request(16'h8A12, 0, 20'h5_A5A5, 52'h0_3456_7894, 1, 9'h143));
    requests.push_back(page_request(16'h0A13, 1, 20'hF_FFFF, 52'hF_4567_8FFF, 1, 9'h1FF));
    requests.push_back(page_request(16'h0A14, 1, 20'h0_0001, 52'h0_5678_9008, 1, 9'h000));
    foreach (requests[i])
      answered += requests[i].last;

    done_hold = 1;
    for (int i = 0; i < requests.size() - 1; i++)
      prq_queue.push_back(requests[i]);
    wait_pages();
    wait_responses_taken(500);

    // a wait fetched while the last response is held on rc_inv
    inv_mode = MODE_HOLD;
    prq_queue.push_back(requests[$]);
    wait_pages();
    wait_cycles(50);
    if (!rc_inv_valid)
      fail($sformatf("%s: no page group response for a request dropped by a write error", what));
    queue_wait();
    ring();
    wait_cycles(300);
    if (waits_done != waits)
      fail($sformatf("%s: wait completed before the page group responses were taken", what));
    inv_mode = MODE_ALWAYS;
    wait_responses_taken();
    if (inv_records.size() - shown != answered)
      fail($sformatf("%s: %0d page group responses for %0d requests with last 1", what, inv_records.size() - shown,
                     answered));
    wait_cycles(300);
    if (waits_done != waits)
      fail($sformatf("%s: wait completed before the page group responses were done", what));
    done_hold = 0;
    wait_waits(waits + 1);
    wait_quiet();
    check_status_registers();

    for (int i = 0; i < registers.page_queue_entries(); i++)
      memory.write_error.delete(base[51:5] + 47'(i));
    apb_write(REG_PRS, 32'h4);
    wait_cycles(60);
    check_status_registers();
  endtask

  task automatic test_page_write_errors();
    cycle_limit = 30000;
    start_unit();
    page_write_error_case(2'b10);
    page_write_error_case(2'b11);

    // the queue takes requests again
    prq_queue.push_back(page_request(16'h0A20, 1, 20'h0_0077, 52'h0_6789_A001, 1, 9'h0C4));
    wait_pages();
    wait_quiet();
    check_status_registers();
  endtask

  // ERRORS (DR-2)
  task automatic error_case(string what, bit [51:0] address, bit [1:0] resp, request_t r, bit [7:0] reason);
    flush_all();
    memory.read_error[address[51:5]] = resp;
    expect_outcome(what, r, reason);
    memory.read_error.delete(address[51:5]);
    expect_outcome({what, ", after the error"}, r, 0);
  endtask

  task automatic test_errors();
    domain_t   d1;
    domain_t   d2;
    domain_t   d3;
    bit [63:0] iova = path(0, 1, 2, 3);
    bit [51:0] address;
    bit [46:0] beat;
    bit [31:0] data;
    int        waits;
    cycle_limit = 50000;
    start_unit();
    set_stamp();
    d1 = make_domain(16'h5001, 20'h1, 1, 16'h0061);
    d2 = make_domain(16'h5000, 20'h1, 2, 16'h0060);
    d3 = make_domain(16'h5002, 20'h1, 3, 16'h0062);
    map(d1, iova);
    map(d2, iova);
    map(d3, iova);

    // every walk stage
    error_case("root entry read error", tables.root_entry_address(16'h5000), 2'b10, domain_request(d2, iova), FAULT_STRUCTURE_ERROR);
    error_case("context entry read error", tables.context_entry_address(16'h5000), 2'b11, domain_request(d2, iova), FAULT_STRUCTURE_ERROR);
    error_case("PASID directory read error", tables.directory_entry_address(16'h5000, 20'h1), 2'b10, domain_request(d2, iova), FAULT_STRUCTURE_ERROR);
    error_case("PASID entry read error", tables.pasid_entry_address(16'h5000, 20'h1), 2'b11, domain_request(d2, iova), FAULT_STRUCTURE_ERROR);
    for (int level = 4; level >= 1; level--) begin
      error_case($sformatf("second-level level %0d read error", level), tables.sl_entry(d2.sl_root, iova, level),
                 level[0] ? 2'b10 : 2'b11, domain_request(d2, iova), FAULT_PAGING_ERROR);
      error_case($sformatf("first-level level %0d read error", level), leaf_entry(d1, iova, level),
                 level[0] ? 2'b11 : 2'b10, domain_request(d1, iova), FAULT_PAGING_ERROR);
      error_case($sformatf("nested first-level level %0d read error", level), leaf_entry(d3, iova, level),
                 2'b10, domain_request(d3, iova), FAULT_PAGING_ERROR);
      address = tables.fl_entry(d3.fl_root, d3.sl_root, iova, level);
      error_case($sformatf("second-level read for first-level table %0d error", level),
                 tables.sl_entry(d3.sl_root, 64'({address[51:12], 12'h000} + TABLE_GPA_OFFSET), 1), 2'b11,
                 domain_request(d3, iova), FAULT_PAGING_ERROR);
      error_case($sformatf("nested final level %0d read error", level),
                 tables.sl_entry(d3.sl_root, 64'(data_gpa(d3, iova)), level), 2'b10, domain_request(d3, iova),
                 FAULT_PAGING_ERROR);
    end

    // flag update errors
    set_stamp();
    map(d1, path(0, 1, 2, 4), 0, 0, FL_RW | FL_US);
    address = leaf_entry(d1, path(0, 1, 2, 4), 1);
    memory.exclusive_read_error[address[51:5]] = 2'b10;
    expect_outcome("exclusive read error", domain_request(d1, path(0, 1, 2, 4)), FAULT_PAGING_ERROR);
    memory.exclusive_read_error.delete(address[51:5]);
    memory.write_error[address[51:5]] = 2'b11;
    expect_outcome("flag write error", domain_request(d1, path(0, 1, 2, 4)), FAULT_FLAG_WRITE_ERROR);
    memory.write_error.delete(address[51:5]);
    expect_outcome("flag update after the errors", domain_request(d1, path(0, 1, 2, 4)), 0);

    // descriptor fetch error: fetching stops until IQE is cleared
    apb_write(REG_FECTL, 0);
    beat = next_queue_beat();
    memory.read_error[beat] = 2'b10;
    waits = waits_done;
    queue_descriptor(descriptor(4, 1));
    queue_wait();
    ring();
    wait_cycles(300);
    if (!registers.iqe)
      fail("descriptor fetch error did not stop the queue");
    check_status_registers();
    memory.read_error.delete(beat);
    apb_write(REG_FSTS, 32'h10);
    wait_waits(waits + 1);
    wait_quiet();
    check_status_registers();

    // descriptor of an unlisted type, then fixed in place
    beat = next_queue_beat();
    waits = waits_done;
    queue_descriptor(descriptor(12));
    queue_wait();
    ring();
    wait_cycles(300);
    if (!registers.iqe)
      fail("unlisted descriptor type did not stop the queue");
    check_status_registers();
    for (int i = 0; i < 4; i++)
      memory.write({beat, 5'b0} + 52'(i * 8), i == 0 ? 64'h14 : 64'h0, cycle);
    apb_write(REG_FSTS, 32'h10);
    wait_waits(waits + 1);
    wait_quiet();

    // DW 0 in IQA
    data = registers.iqa[31:0];
    apb_write(REG_IQA, data & ~32'h800);
    waits = waits_done;
    queue_descriptor(descriptor(4, 1));
    queue_wait();
    iqe_loose = 1;
    ring();
    wait_cycles(300);
    registers.iqe = 1;
    iqe_loose = 0;
    check_status_registers();
    apb_write(REG_IQA, data);
    apb_write(REG_FSTS, 32'h10);
    wait_waits(waits + 1);
    wait_quiet();

    // wait status write error
    beat = status_page[51:5] + 47'((status_count + 1) % 1000 * 4 / 32);
    memory.write_error[beat] = 2'b10;
    drain_queue(1);
    memory.write_error.delete(beat);
    wait_cycles(60);
    check_status_registers();
    apb_write(REG_FSTS, 32'h30);
    apb_write(REG_ICS, 1);
    iwc_loose = 0;
    registers.iwc = 0;
    apb_write(REG_FECTL, 32'h8000_0000);

    // page request write error
    begin
      bit [51:0] slot_address = page_model.next_address();
      memory.write_error[slot_address[51:5]] = 2'b11;
      prq_queue.push_back(page_request(16'h0800, 1, 20'h9, 52'h9_9999, 0, 9'h9));
      wait_pages();
      memory.write_error.delete(slot_address[51:5]);
    end
    wait_quiet();
    check_status_registers();

    // every stage again in each slot
    read_latency_min = 4;
    read_latency_max = 4;
    for (int k = 0; k < slots; k++) begin
      occupy_slots(k);
      slot_errors(k);
      free_slots();
    end
  endtask

  // DIRTY AND ACCESSED (DR-3)
  task automatic flag_cases(domain_t d, int region);
    bit [51:0] address;
    bit        nested = d.pgtt == 3;
    int        failures_before;
    int        index;

    // A clear at each level, one fresh path per level
    for (int level = 4; level >= 1; level--) begin
      bit [63:0] iova = path(region + level, 1, 1, 1);
      set_stamp();
      map(d, iova, 0, 0, FL_RW | FL_US | FL_A | FL_D);
      tables.update(leaf_entry(d, iova, level), 0, FL_A);
      expect_outcome($sformatf("A clear at level %0d", level), domain_request(d, iova), 0);
    end

    // second-review case 2: write permission only with Dirty set
    set_stamp();
    map(d, path(region, 2, 0, 0), 0, 0, FL_RW | FL_US | FL_A);
    expect_page("read of a clean page", domain_request(d, path(region, 2, 0, 0)), 0, 1, 0, 1, d.did, nested);
    expect_page("write of a clean page", domain_request(d, path(region, 2, 0, 0), 0, 1), 0, 1, 1, 1, d.did, nested);
    expect_page("read of the page now dirty", domain_request(d, path(region, 2, 0, 0)), 0, 1, 1, 1, d.did, nested);
    map(d, path(region, 2, 0, 1), 0, 0, FL_RW | FL_US);
    expect_page("write with A and D clear", domain_request(d, path(region, 2, 0, 1), 1, 1), 0, 1, 1, 1, d.did, nested);
    map(d, path(region, 2, 2, 5), 1, 0, FL_RW | FL_US);
    expect_page("write to a clean 2 MB page", domain_request(d, path(region, 2, 2, 5), 0, 1), nested ? 2'd0 : 2'd1,
                1, 1, 1, d.did, nested);

    // read and write racing on one clean page
    map(d, path(region, 2, 0, 2), 0, 0, FL_RW | FL_US);
    map(d, path(region, 2, 0, 3), 0, 0, FL_RW | FL_US);
    index = taken_count;
    send(domain_request(d, path(region, 2, 0, 2)));
    send(domain_request(d, path(region, 2, 0, 2), 0, 1));
    send(domain_request(d, path(region, 2, 0, 3), 0, 1));
    send(domain_request(d, path(region, 2, 0, 3)));
    wait_taken(index + 4);

    // exclusive write fails once and is retried
    map(d, path(region, 3, 0, 0), 0, 0, FL_RW | FL_US);
    address = leaf_entry(d, path(region, 3, 0, 0), 1);
    agent_action[address[51:3]] = AGENT_SAME;
    agent_count[address[51:3]] = 1;
    failures_before = flag_write_failures;
    expect_outcome("exclusive write failed once", domain_request(d, path(region, 3, 0, 0), 1, 1), 0);
    if (flag_write_failures == failures_before)
      fail("exclusive write was not retried after another agent wrote the entry");

    // Second-review case 4: the A/D update re-checks the entry. It gains its
    // flags between the exclusive read and write, so the retry writes nothing.
    map(d, path(region, 3, 0, 1), 0, 0, FL_RW | FL_US);
    address = leaf_entry(d, path(region, 3, 0, 1), 1);
    agent_action[address[51:3]] = AGENT_SET_FLAGS;
    agent_count[address[51:3]] = 1;
    expect_outcome("entry flagged by another agent", domain_request(d, path(region, 3, 0, 1), 1, 1), 0);

    // the entry becomes absent before the retry: fault, nothing written
    map(d, path(region, 3, 0, 2), 0, 0, FL_RW | FL_US);
    address = leaf_entry(d, path(region, 3, 0, 2), 1);
    agent_action[address[51:3]] = AGENT_CLEAR_PRESENT;
    agent_count[address[51:3]] = 1;
    expect_outcome("entry made absent before the retry", domain_request(d, path(region, 3, 0, 2)), FAULT_FL_NOT_PRESENT);
    if (memory.read(address)[5])
      fail("Accessed written to an entry that was made absent");

    // model counterexample: A/D flag set in a not-present entry. P is cleared
    // after the leaf read, so the exclusive read returns EXOKAY with the entry
    // absent, and the walk must fault with no AW transfer at all.
    map(d, path(region, 3, 0, 5), 0, 0, FL_RW | FL_US);
    address = leaf_entry(d, path(region, 3, 0, 5), 1);
    agent_action[address[51:3]] = AGENT_CLEAR_AFTER_READ;
    agent_count[address[51:3]] = 1;
    failures_before = flag_write_failures;
    index = flag_writes;
    expect_outcome("entry made absent before the exclusive read", domain_request(d, path(region, 3, 0, 5), 1, 1),
                   FAULT_FL_NOT_PRESENT);
    if (agent_count[address[51:3]] != 0)
      fail("leaf entry was never read before its exclusive read");
    if (flag_writes != index || flag_write_failures != failures_before || memory.read(address)[5])
      fail("exclusive write issued for an entry that the exclusive read found absent");

    // memory without an exclusive monitor, the second test of the model
    // counterexample A/D flag set in a not-present entry
    exclusive_support = 0;
    model.exclusive_monitor = 0;
    map(d, path(region, 3, 0, 3), 0, 0, FL_RW | FL_US);
    map(d, path(region, 3, 0, 4));
    expect_outcome("no exclusive monitor", domain_request(d, path(region, 3, 0, 3)), FAULT_NO_MONITOR);
    expect_outcome("no exclusive monitor, flags already set", domain_request(d, path(region, 3, 0, 4), 1, 1), 0);
    exclusive_support = 1;
    model.exclusive_monitor = 1;
  endtask

  task automatic test_dirty();
    domain_t   d;
    bit [51:0] entry;
    cycle_limit = 60000;
    start_unit();
    flag_cases(make_domain(16'h6000, 20'h1, 1, 16'h0070), 8);
    flag_cases(make_domain(16'h6001, 20'h1, 3, 16'h0071), 16);

    // nested first-level table that is read-only at the second level
    set_stamp();
    d = make_domain(16'h6002, 20'h1, 3, 16'h0072);
    map(d, path(1, 1, 1, 1), 0, 0, FL_RW | FL_US);
    entry = tables.fl_entry(d.fl_root, d.sl_root, path(1, 1, 1, 1), 1);
    tables.write(tables.sl_entry(d.sl_root, 64'({entry[51:12], 12'h000} + TABLE_GPA_OFFSET), 1),
                 {12'h0, entry[51:12], 12'h000} | SL_R);
    expect_outcome("leaf flag update in a read-only table", domain_request(d, path(1, 1, 1, 1)), FAULT_SL_TABLE_WRITE);
    map(d, path(1, 1, 1, 2));
    expect_outcome("read-only table with flags set", domain_request(d, path(1, 1, 1, 2)), 0);

    // the flag cases again in each slot
    read_latency_min = 4;
    read_latency_max = 4;
    for (int k = 0; k < slots; k++) begin
      occupy_slots(k);
      set_stamp();
      flag_cases(make_domain(new_sid(), random_pasid(), 1, 16'h3000 + 16'(k) * 16 + 1, 1, 3'($urandom)), 8);
      flag_cases(make_domain(new_sid(), random_pasid(), 3, 16'h3000 + 16'(k) * 16 + 2), 16);
      d = make_domain(new_sid(), random_pasid(), 3, 16'h3000 + 16'(k) * 16 + 3);
      map(d, path(1, 1, 1, 1), 0, 0, FL_RW | FL_US);
      entry = tables.fl_entry(d.fl_root, d.sl_root, path(1, 1, 1, 1), 1);
      tables.write(tables.sl_entry(d.sl_root, 64'({entry[51:12], 12'h000} + TABLE_GPA_OFFSET), 1),
                   {12'h0, entry[51:12], 12'h000} | SL_R);
      expect_outcome("leaf flag update in a read-only table", domain_request(d, path(1, 1, 1, 1), 1, 1),
                     FAULT_SL_TABLE_WRITE);
      free_slots();
    end
    slot_write_order(0);
    slot_write_order(1);
    slot_write_return(0);
    slot_write_return(1);
    note($sformatf("%0d flag writes, %0d failed exclusive writes", flag_writes, flag_write_failures));
  endtask

  // SLOT WRITE ORDER
  // Every slot needs an Accessed update while AWREADY is held low. The first
  // two writes fill the AW buffer, and slot 1 is kept at its leaf read until
  // they have, so that it waits beside slots above the last buffered one.
  // After AWREADY rises, the waiting slots must be granted round-robin,
  // each after the previous grant in slot order. The spaced variant keeps
  // AWREADY low in most cycles, so the arbiter sees cycles without a take
  // between grants and must still resume after the last granted slot.
  task automatic slot_write_order(bit spaced);
    domain_t   d;
    bit [51:0] held;
    longint    start;
    int        index;
    int        percent_before = ready_percent;
    int        region = 5 + int'(spaced);
    string     label = spaced ? "spaced write order" : "write order";
    set_stamp();
    d = make_domain(new_sid(), 20'h1, 1, 16'h0078 + 16'(spaced));
    map(d, path(region, 1, 1, 200));
    expect_outcome({label, ", caches warmed"}, domain_request(d, path(region, 1, 1, 200)), 0);

    // leaves with A clear, each in a beat of its own
    for (int k = 0; k < slots; k++)
      map(d, path(region, 1, 1, 4 * k), 0, 0, FL_RW | FL_US);
    held = leaf_entry(d, path(region, 1, 1, 4), 1);
    held_beats[held[51:5]] = 1;
    aw_mode = MODE_HOLD;
    break_all_monitors();
    slot_write_ids.delete();
    index = taken_count;
    for (int k = 0; k < slots; k++)
      send(domain_request(d, path(region, 1, 1, 4 * k)));

    // every exclusive read but slot 1's returns, then slot 1's
    start = cycle;
    for (int k = 0; k < slots; k++)
      while (k != 1 && !monitor_valid[k] && cycle - start < 3000)
        @(posedge clk);
    wait_cycles(10);
    held_beats.delete(held[51:5]);
    while (!monitor_valid[1] && cycle - start < 3000)
      @(posedge clk);
    wait_cycles(10);
    if (cycle - start >= 3000)
      fail($sformatf("%s: not every slot reached its exclusive write", label));

    // AWREADY high in about one cycle in three
    if (spaced) begin
      ready_percent = 30;
      aw_mode = MODE_RANDOM;
    end else
      aw_mode = MODE_ALWAYS;
    wait_taken(index + slots);
    aw_mode = MODE_ALWAYS;
    ready_percent = percent_before;
    note($sformatf("%s: slot writes %p", label, slot_write_ids));

    if (slot_write_ids.size() != slots) begin
      fail($sformatf("%s: %0d slot writes, expected %0d", label, slot_write_ids.size(), slots));
      return;
    end
    if (slot_write_ids[0] == 1 || slot_write_ids[1] == 1)
      fail($sformatf("%s: slot 1 wrote before the AW buffer was full, so the case did not form", label));
    check_write_order(label, 2);
  endtask

  // Slot writes from index first on must each go to the next waiting slot
  // after the previous grant.
  function automatic void check_write_order(string label, int first);
    bit waiting[32];
    for (int i = first; i < slot_write_ids.size(); i++)
      waiting[slot_write_ids[i]] = 1;
    for (int i = first; i < slot_write_ids.size(); i++) begin
      int expected = -1;
      for (int step = 1; step <= slots && expected < 0; step++)
        if (waiting[(slot_write_ids[i - 1] + step) % slots])
          expected = (slot_write_ids[i - 1] + step) % slots;
      if (slot_write_ids[i] != expected)
        fail($sformatf("%s: slot %0d wrote after slot %0d while slot %0d was waiting, order %p", label,
                       slot_write_ids[i], slot_write_ids[i - 1], expected, slot_write_ids));
      waiting[slot_write_ids[i]] = 0;
    end
  endfunction

  // Slot 0 needs two Accessed updates, at level 2 and at its leaf, and the
  // other slots one each. Its first write goes out alone, so the round-robin
  // pointer has passed slot 0 when the others fill the AW buffer with AWREADY
  // low. Slot 0 then asks again and is held in cycles without a take, and it
  // must be granted only after the waiting slots above the last grant.
  task automatic slot_write_return(bit spaced);
    domain_t   d;
    bit [51:0] leaf;
    bit        formed;
    longint    start;
    int        index;
    int        percent_before = ready_percent;
    int        region = 7 + int'(spaced);
    string     label = spaced ? "spaced write return" : "write return";
    set_stamp();
    d = make_domain(new_sid(), 20'h1, 1, 16'h007A + 16'(spaced));
    map(d, path(region, 1, 1, 200));
    expect_outcome({label, ", caches warmed"}, domain_request(d, path(region, 1, 1, 200)), 0);

    // A clear in slot 0's level-2 entry and in every leaf
    map(d, path(region, 1, 2, 0), 0, 0, FL_RW | FL_US);
    tables.update(leaf_entry(d, path(region, 1, 2, 0), 2), 0, FL_A);
    for (int k = 1; k < slots; k++)
      map(d, path(region, 1, 1, 4 * k), 0, 0, FL_RW | FL_US);
    leaf = leaf_entry(d, path(region, 1, 2, 0), 1);
    held_beats[leaf[51:5]] = 1;
    aw_mode = MODE_ALWAYS;
    break_all_monitors();
    slot_write_ids.delete();
    index = taken_count;

    // first update of slot 0
    send(domain_request(d, path(region, 1, 2, 0)));
    wait_read_issued(leaf[51:5], 0);
    if (slot_write_ids.size() != 1 || slot_write_ids[0] != 0)
      fail($sformatf("%s: slot writes %p before slot 0 reached its leaf, expected only slot 0", label,
                     slot_write_ids));

    // the other slots fill the AW buffer and wait
    aw_mode = MODE_HOLD;
    start = cycle;
    for (int k = 1; k < slots; k++)
      send(domain_request(d, path(region, 1, 1, 4 * k)));
    for (int k = 1; k < slots; k++)
      while (!monitor_valid[k] && cycle - start < 3000)
        @(posedge clk);
    wait_cycles(10);

    // second update of slot 0, held with no take
    held_beats.delete(leaf[51:5]);
    while (!monitor_valid[0] && cycle - start < 3000)
      @(posedge clk);
    wait_cycles(20);
    formed = slot_write_ids.size() == 1;
    for (int k = 0; k < slots; k++)
      formed &= monitor_valid[k];
    if (!formed)
      fail($sformatf("%s: slot 0 did not ask again while every other slot waited, so the case did not form",
                     label));

    // AWREADY high in about one cycle in three
    if (spaced) begin
      ready_percent = 30;
      aw_mode = MODE_RANDOM;
    end else
      aw_mode = MODE_ALWAYS;
    wait_taken(index + slots);
    aw_mode = MODE_ALWAYS;
    ready_percent = percent_before;
    note($sformatf("%s: slot writes %p", label, slot_write_ids));

    if (slot_write_ids.size() != slots + 1) begin
      fail($sformatf("%s: %0d slot writes, expected %0d", label, slot_write_ids.size(), slots + 1));
      return;
    end
    if (slot_write_ids[1] == 0 || slot_write_ids[2] == 0) begin
      fail($sformatf("%s: slot 0 wrote again before the AW buffer was full, so the case did not form, order %p",
                     label, slot_write_ids));
      return;
    end
    formed = 0;
    for (int i = 3; i <= slots; i++)
      formed |= slot_write_ids[i] > slot_write_ids[2];
    if (!formed)
      fail($sformatf("%s: no slot waited above slot %0d when slot 0 asked again, so the case did not form, order %p",
                     label, slot_write_ids[2], slot_write_ids));
    check_write_order(label, 3);
  endtask

  // SETS (DR-5, DR-4)
  localparam int HIT_BOUND = 12;               // acceptance to rc_cpl_valid for a cached pass-through request

  task automatic check_hit_latency(string what, int extra);
    finished_t f = finished[$];
    int        others = 0;
    foreach (finished[i])
      if (finished[i].taken > f.accepted && finished[i].taken < f.first_valid)
        others++;
    if (f.first_valid - f.accepted > HIT_BOUND + others + extra)
      fail($sformatf("%s: cached request took %0d cycles to rc_cpl_valid, bound %0d", what,
                     f.first_valid - f.accepted, HIT_BOUND + others + extra));
  endtask

  task automatic test_sets();
    domain_t  hit;
    domain_t  d;
    domain_t  set_domains[$];
    bit [63:0] set_iova[$];
    request_t r;
    int       reads_before;
    cycle_limit = 40000;
    start_unit();
    set_stamp();

    // cached pass-through request on an idle unit: no memory read, bound on latency
    hit = make_domain(16'h0D03, 20'h9, 4, 16'h00D3);
    send(domain_request(hit, 64'h0000_0000_0ABC_D000));
    wait_quiet();
    reads_before = slot_reads;
    send(domain_request(hit, 64'h0000_0000_0ABC_E000));
    wait_quiet();
    if (slot_reads != reads_before)
      fail("cached pass-through request read memory");
    check_hit_latency("idle unit", 0);

    // PAGING-STRUCTURE CACHES AFTER RESET
    // No flush has run since the reset, so every way must be empty. Regions 1 to
    // 3 take level-2 sets of their own, region 32 shares the set of region 0, and
    // level-3 and level-4 entries sit in sets of their own levels. No set holds
    // more than two entries, so the first region must still hit at the end.
    for (int first = 0; first < 2; first++) begin
      int regions[5] = '{0, 1, 2, 3, 32};
      d = make_domain(16'h0E00 + 16'(first), 20'h3, first ? 1 : 2, 16'h0E00 + 16'(first));
      foreach (regions[i])
        map(d, path(0, 1, regions[i], 1));
      map(d, path(0, 1, 0, 2));
      expect_reads("walk after reset", domain_request(d, path(0, 1, 0, 1)), 4, 4);
      for (int i = 1; i < 5; i++)
        expect_reads($sformatf("walk of 2 MB region %0d", regions[i]), domain_request(d, path(0, 1, regions[i], 1)),
                     2, 0);
      expect_reads("walk of the first region again", domain_request(d, path(0, 1, 0, 2)), 1, 0);
    end

    // DR-5: eight context keys in one set, and eight PASID keys in one set
    for (int b = 1; b <= 8; b++) begin
      d = make_domain({8'(b), 8'h05}, 20'h1, 2, 16'(16'h0100 + b));
      map(d, path(0, 0, 1, b));
      set_domains.push_back(d);
      set_iova.push_back(path(0, 0, 1, b));
    end
    for (int k = 0; k < 8; k++) begin
      d = make_domain(16'h0A07, 20'(k * 128 + 'h12), 2, 16'(16'h0200 + k));
      map(d, path(0, 0, 1, k));
      set_domains.push_back(d);
      set_iova.push_back(path(0, 0, 1, k));
    end
    read_latency_min = 40;
    read_latency_max = 48;
    for (int round = 0; round < 3; round++) begin
      foreach (set_domains[i]) begin
        int k = (i * 5 + round) % set_domains.size();
        send(domain_request(set_domains[k], set_iova[k]));
      end
      // hit requests share the lookup ports with the fills of the busy sets
      for (int j = 0; j < 6; j++)
        send(domain_request(hit, 64'h0000_0000_0ABC_D000 + 64'(j) * 4096));
      wait_quiet();
    end
    foreach (finished[i])
      if (finished[i].request.sid == hit.sid && i > 2) begin
        int others = 0;
        foreach (finished[j])
          if (finished[j].taken > finished[i].accepted && finished[j].taken < finished[i].first_valid)
            others++;
        if (finished[i].first_valid - finished[i].accepted > HIT_BOUND + others)
          fail($sformatf("cached request beside set misses took %0d cycles to rc_cpl_valid, bound %0d",
                         finished[i].first_valid - finished[i].accepted, HIT_BOUND + others));
      end

    // two slots missing one key
    read_latency_min = 16;
    read_latency_max = 16;
    d = make_domain(16'h0B01, 20'h3, 2, 16'h0301);
    map(d, path(0, 0, 2, 1));
    map(d, path(0, 0, 2, 2));
    send(domain_request(d, path(0, 0, 2, 1)));
    send(domain_request(d, path(0, 0, 2, 2)));
    wait_quiet();
    send(domain_request(d, path(0, 0, 2, 1)));
    wait_quiet();

    // DR-4: requests without PASID use the PASID 0 entry, key known at acceptance
    d = make_domain(16'h0C02, 20'h0, 4, 16'h0302);
    r = make_request(16'h0C02, 0, 0, 64'h0000_0000_1111_1000);
    r.pasid = 20'hFFFFF;
    send(r);
    wait_quiet();
    send(r);
    wait_quiet();
    check_hit_latency("request without PASID", 0);

    // sustained intake of cached requests, one every cycle offered
    for (int i = 0; i < 200; i++)
      send(domain_request(hit, 64'h0000_0000_0ABC_D000 + 64'(i % 6) * 4096));
    wait_quiet();

    every_paging_set();
    fill_pairs();
    check_status_registers();
  endtask

  // FILLS FROM BOTH HALVES (DR-19)
  // Two walks miss in a north slot and a south slot, and memory returns their
  // context or PASID-entry beats back to back or one or two cycles apart, in
  // either order. Each entry must be cached under its own key alone. Later
  // walks of both devices read no structure entry, and a walk of the source
  // ID and PASID that OR the two keys reads all four.
  task automatic fill_pair(int index, int north, int south, bit pasid_beats, bit south_first, int gap);
    domain_t   pair[2];
    domain_t   joined;
    bit [46:0] beats[2];
    bit [51:0] address;
    bit [7:0]  bus = 8'h50 + 8'(index);
    bit [63:0] iova = path(0, 2, 5, 0);
    int        first = south_first ? 1 : 0;
    int        spacing;
    longint    start;
    string     what;

    set_stamp();
    pair[0] = make_domain({bus, 8'h21}, 20'h31, 2, 16'h0D00 + 16'(index) * 4);
    pair[1] = make_domain({bus, 8'h44}, 20'h52, 2, 16'h0D01 + 16'(index) * 4);
    joined = make_domain(pair[0].sid | pair[1].sid, pair[0].pasid | pair[1].pasid, 2, 16'h0D02 + 16'(index) * 4);
    map(joined, iova);
    foreach (pair[i]) begin
      map(pair[i], iova);
      map(pair[i], iova + 64'h1000);
      address = pasid_beats ? tables.pasid_entry_address(pair[i].sid, pair[i].pasid)
                            : tables.context_entry_address(pair[i].sid);
      beats[i] = address[51:5];
    end
    what = $sformatf("%s beats of slots %0d and %0d, slot %0d first, %0d cycles between",
                     pasid_beats ? "PASID-entry" : "context", north, south, first ? south : north, gap);

    // blockers above the south slot, the one in the north slot finished
    occupy_slots(south);
    held_ids[north] = 0;
    wait (outstanding.num() < south);
    wait_cycles(4);

    held_beats[beats[0]] = 1;
    held_beats[beats[1]] = 1;
    send(domain_request(pair[0], iova));
    send(domain_request(pair[1], iova));
    wait_read_issued(beats[0], north);
    wait_read_issued(beats[1], south);
    wait_cycles(8);
    foreach (beats[i])
      beat_returned.delete(beats[i]);
    held_beats.delete(beats[first]);
    wait_cycles(gap + 1);
    held_beats.delete(beats[1 - first]);

    // blockers stay held until both beats are in, so no older read goes between them
    start = cycle;
    while (!beat_returned.exists(beats[0]) || !beat_returned.exists(beats[1])) begin
      @(posedge clk);
      if (cycle - start > 200) begin
        fail($sformatf("%s: held beats not taken", what));
        break;
      end
    end
    free_slots();
    spacing = int'(beat_returned[beats[1 - first]] - beat_returned[beats[first]]);
    if (spacing != gap + 1)
      fail($sformatf("%s: beats returned %0d cycles apart", what, spacing));

    foreach (pair[i])
      expect_reads($sformatf("%s: cached walk of %04h", what, pair[i].sid), domain_request(pair[i], iova + 64'h1000),
                   -1, 0);
    expect_reads($sformatf("%s: walk of %04h PASID %0h", what, joined.sid, joined.pasid), domain_request(joined, iova),
                 -1, 4);
  endtask

  task automatic fill_pairs();
    int half = slots / 2;
    int index = 0;
    read_latency_min = 4;
    read_latency_max = 4;
    for (int pasid_beats = 0; pasid_beats < 2; pasid_beats++)
      for (int south_first = 0; south_first < 2; south_first++)
        for (int gap = 0; gap < 3; gap++) begin
          fill_pair(index, half - 1 - index % half, half + (index * 5) % (slots - half), pasid_beats, south_first, gap);
          index++;
        end
    read_latency_min = 16;
    read_latency_max = 16;
  endtask

  // EVERY SET OF THE PAGING-STRUCTURE CACHES
  // The lowest non-leaf entry of a 4 KB, 2 MB or 1 GB page is a level-2,
  // level-3 or level-4 entry, and the address bits of its set index are
  // stepped through every value. Once a walk has filled that set, the next
  // walk of the page must read its leaf alone. Each page size has a domain
  // with DID bits 3:0 of its own, so no other walk moves the level at which
  // its probes start.
  task automatic every_paging_set();
    flush_all();
    for (int first = 0; first < 2; first++)
      for (int size = 0; size < 3; size++) begin
        domain_t   d;
        bit [63:0] pages[$];
        int        index = taken_count;
        set_stamp();
        d = make_domain(16'h0F00 + 16'(first * 4 + size), 20'h15, first ? 1 : 2, 16'h0F10 + 16'(first * 4 + size));
        for (int set = 0; set < (size == 0 ? 32 : 16); set++) begin
          case (size)
            0: pages.push_back(path(0, 1, set, 1));
            1: pages.push_back(path(0, set, 1, 0));
            default: pages.push_back(path(set, 0, 0, 0));
          endcase
          map(d, pages[$], first ? size : 0, first ? 0 : size);
        end
        foreach (pages[i])
          send(domain_request(d, pages[i]));
        wait_taken(index + pages.size());
        wait_quiet();
        foreach (pages[i])
          expect_reads($sformatf("%s %0s page %0d, set filled by the walk before",
                                 first ? "first-level" : "second-level", size == 0 ? "4 KB" : (size == 1 ? "2 MB" : "1 GB"),
                                 i), domain_request(d, pages[i]), 1, 0);
      end
  endtask

  // LEAF READS
  // A walk whose context, PASID and non-leaf entries are cached reads its leaf
  // entries alone, whatever other walks ran since they were filled. Each case
  // flushes the caches, warms them with a walk of each page size, and checks
  // walks after walks of other sizes, in the same domain, in another domain
  // whose DID and PASID alias in the set functions, and after refills that
  // were dropped as duplicates.
  localparam int LEAF_FIRST = 0;               // first-level only
  localparam int LEAF_SECOND = 1;              // second-level only
  localparam int LEAF_NESTED_FIRST = 2;        // nested, page sizes at the first level
  localparam int LEAF_NESTED_SECOND = 3;       // nested, page sizes at the second level

  bit        counting_fills;
  bit [15:0] counted_did;                      // domain of the counted walks
  bit [19:0] counted_pasid;
  int        set_fills[bit [6:0]];             // keys by cache (second level in bit 6) and set
  bit        filled_keys[bit [85:0]];          // {cache, DID, PASID, entry word}

  // Every non-leaf entry that a slot reads is filled into its cache under a
  // key of DID, PASID (first level only) and entry, and a key already present
  // takes no other way. The set follows from the entry's index in its table,
  // whose low bits are the address bits of the set function.
  function automatic void count_fill(bit [51:0] address);
    int         kind = memory.kind_of(address);
    int         level = memory.level_of(address);
    bit [63:0]  entry = memory.read(address);
    bit [8:0]   index = address[11:3];
    bit         second = kind == KIND_SECOND;
    bit [19:0]  pasid = second ? 20'h0 : counted_pasid;
    bit [4:0]   mix = counted_did[4:0] ^ pasid[4:0];
    bit [85:0]  key = {second, counted_did, pasid, address[51:3]};
    bit [5:0]   set;
    if (!(kind inside {KIND_FIRST, KIND_SECOND}) || level < 2 || entry[7] || filled_keys.exists(key))
      return;
    if (second ? entry[1:0] == 0 : !entry[0])
      return;
    case (level)
      2: set = {1'b1, index[4:0] ^ mix};
      3: set = {2'b01, index[3:0] ^ mix[3:0]};
      default: set = {2'b00, index[3:0] ^ mix[3:0]};
    endcase
    filled_keys[key] = 1;
    if (set_fills.exists({second, set}))
      set_fills[{second, set}]++;
    else
      set_fills[{second, set}] = 1;
  endfunction

  function automatic string size_name(int size);
    return size == 0 ? "4 KB" : (size == 1 ? "2 MB" : "1 GB");
  endfunction

  function automatic string leaf_kind_name(int kind);
    case (kind)
      LEAF_FIRST:        return "first-level";
      LEAF_SECOND:       return "second-level";
      LEAF_NESTED_FIRST: return "nested, sizes at the first level";
      default:           return "nested, sizes at the second level";
    endcase
  endfunction

  // The 4 KB pages share their level-4, level-3 and level-2 entries, the
  // 2 MB page the level-4 and level-3 ones, the 1 GB page the level-4 one.
  function automatic bit [63:0] sized_page(int size, bit neighbour = 0);
    case (size)
      0: return path(0, 1, 2, neighbour ? 2 : 1);
      1: return path(0, 1, 5, 0);
      default: return path(0, 3, 0, 0);
    endcase
  endfunction

  function automatic domain_t leaf_domain(int kind, bit [15:0] did, bit [19:0] pasid);
    domain_t d = make_domain(new_sid(), pasid, kind == LEAF_FIRST ? 1 : (kind == LEAF_SECOND ? 2 : 3), did);
    for (int size = 0; size < 3; size++) begin
      int fl_size = kind inside {LEAF_FIRST, LEAF_NESTED_FIRST} ? size : 0;
      int sl_size = kind inside {LEAF_SECOND, LEAF_NESTED_SECOND} ? size : 0;
      map(d, sized_page(size), fl_size, sl_size);
    end
    map(d, sized_page(0, 1));
    return d;
  endfunction

  function automatic int leaf_count(int kind);
    return kind inside {LEAF_NESTED_FIRST, LEAF_NESTED_SECOND} ? 2 : 1;
  endfunction

  function automatic string walk_name(domain_t d, int size);
    return $sformatf("%s walk of DID %04h PASID %0h", size_name(size), d.did, d.pasid);
  endfunction

  task automatic begin_leaf_case();
    flush_all();
    set_fills.delete();
    filled_keys.delete();
    counting_fills = 1;
    set_stamp();
  endtask

  // More than four keys in a set since the flush could evict an entry that a
  // checked walk needs, which would make the case wrong.
  function automatic void end_warm(string what);
    counting_fills = 0;
    foreach (set_fills[key])
      if (set_fills[key] > 4)
        fail($sformatf("%s: warm walks filled set %0d of the %s cache with %0d keys", what, key[5:0],
                       key[6] ? "second-level" : "first-level", set_fills[key]));
  endfunction

  task automatic warm_walk(domain_t d, bit [63:0] iova);
    counted_did = d.did;
    counted_pasid = d.pasid;
    expect_reads("warm walk", domain_request(d, iova), -1, -1);
    if (finished[$].completion.fault)
      fail($sformatf("warm walk of DID %04h at %016h faulted (%s)", d.did, iova,
                     completion_text(finished[$].completion)));
  endtask

  // Two domains alternate, each at a page size of its own for the whole case,
  // so that no walk follows a walk of its own domain at another size.
  task automatic leaf_alias_case(int kind, bit [15:0] did_a, bit [19:0] pasid_a, int size_a, bit [15:0] did_b,
                                 bit [19:0] pasid_b, int size_b);
    domain_t pair[$];
    int      sizes[$] = '{size_a, size_b};
    string   kind_name = leaf_kind_name(kind);
    begin_leaf_case();
    pair.push_back(leaf_domain(kind, did_a, pasid_a));
    pair.push_back(leaf_domain(kind, did_b, pasid_b));
    warm_walk(pair[0], sized_page(size_a));
    warm_walk(pair[1], sized_page(size_b));
    end_warm($sformatf("%s, DIDs %04h and %04h", kind_name, did_a, did_b));
    for (int step = 0; step < 2 * pair.size(); step++)
      expect_reads($sformatf("%s: %s after %s", kind_name, walk_name(pair[step % 2], sizes[step % 2]),
                             walk_name(pair[1 - step % 2], sizes[1 - step % 2])),
                   domain_request(pair[step % 2], sized_page(sizes[step % 2], step < 2)), leaf_count(kind), 0);
  endtask

  // One domain steps through every ordered pair of page sizes. The 4 KB
  // walk after the 2 MB one is of a page that no walk has read before.
  task automatic leaf_size_case(int kind, bit [15:0] did, bit [19:0] pasid);
    int      sizes[$] = '{0, 1, 2};
    int      order[$] = '{0, 2, 1, 0, 1, 2, 0};
    domain_t d;
    string   last;
    string   kind_name = leaf_kind_name(kind);
    begin_leaf_case();
    d = leaf_domain(kind, did, pasid);
    foreach (sizes[i])
      warm_walk(d, sized_page(sizes[i]));
    end_warm($sformatf("%s, DID %04h", kind_name, did));
    last = walk_name(d, 2);
    foreach (order[i]) begin
      expect_reads($sformatf("%s: %s after %s", kind_name, walk_name(d, order[i]), last),
                   domain_request(d, sized_page(order[i], i == 3)), leaf_count(kind), 0);
      last = walk_name(d, order[i]);
    end
  endtask

  // Two walks of one 4 KB page miss together below the cached level-4 entry.
  // Slot 1 is held at its first read until slot 0 has filled the entries and
  // a 1 GB walk has run, so the refills of slot 1 find the keys present.
  task automatic leaf_duplicate_case(int kind, bit [15:0] did, bit [19:0] pasid);
    int      order[$] = '{0, 2, 0, 1};
    domain_t d;
    int      index;
    int      paging;
    string   last;
    string   kind_name = leaf_kind_name(kind);
    begin_leaf_case();
    d = leaf_domain(kind, did, pasid);
    warm_walk(d, sized_page(2));

    read_latency_min = 16;
    read_latency_max = 16;
    index = taken_count;
    paging = id_reads[1] - id_structure_reads[1];
    held_ids = 32'h2;
    send(domain_request(d, sized_page(0)));
    send(domain_request(d, sized_page(0)));
    wait_taken(index + 1);
    expect_reads($sformatf("%s: %s while slot 1 holds its walk of a 4 KB page", kind_name, walk_name(d, 2)),
                 domain_request(d, sized_page(2)), leaf_count(kind), 0);
    held_ids = 0;
    wait_taken(index + 3);
    wait_quiet();
    paging = id_reads[1] - id_structure_reads[1] - paging;
    if (paging < 3)
      note($sformatf("%s: the held walk made %0d paging reads, so it found some entries cached", kind_name, paging));
    read_latency_min = 4;
    read_latency_max = 4;
    // The 2 MB page lies in a 2 MB region that no walk above has read, so
    // its own non-leaf entries (and for nested, the second-level entries of
    // its output address) are cached by a warm walk before the checks.
    warm_walk(d, sized_page(1));
    end_warm($sformatf("%s duplicate refills, DID %04h", kind_name, did));

    last = "refills dropped as duplicates";
    foreach (order[i]) begin
      expect_reads($sformatf("%s: %s after %s", kind_name, walk_name(d, order[i]), last),
                   domain_request(d, sized_page(order[i], i == 0)), leaf_count(kind), 0);
      last = walk_name(d, order[i]);
    end
  endtask

  // A nested walk reads its first-level tables through second-level walks of
  // their guest addresses, which cache the level-4, level-3 and level-2
  // entries of the table pages' region. A later walk of a final guest page
  // under those entries, of the same nested domain or of a second-level-only
  // domain with the same DID, must read its leaves alone. The first walk maps
  // its own guest page at other address bits 31:30, so that no walk of a
  // final page meets the table pages' entries before the checked one.
  task automatic leaf_table_region_case(int kind, int size, bit [15:0] did);
    bit [63:0] iova_first = path(1, 2, 3, 4);
    bit [63:0] iova_next = path(1, 2, 3, 5);
    domain_t   d;
    domain_t   second;
    bit [51:0] leaf;
    bit [51:0] leaf_gpa;
    bit [51:0] first_gpa;
    bit [51:0] checked_gpa;
    request_t  warm[$];
    request_t  checked;
    string     entries;
    string     what;
    begin_leaf_case();

    // The case allocates well under 512 pages, so starting on a 2 MB
    // boundary keeps the leaf table and the checked 4 KB page in one region.
    tables.next_page = (tables.next_page + 52'h1F_FFFF) & ~52'h1F_FFFF;
    d = make_domain(new_sid(), 20'h0, 3, did);
    if (kind == LEAF_SECOND)
      second = make_domain(new_sid(), 20'h0, 2, did);
    leaf = tables.fl_entry(d.fl_root, d.sl_root, iova_first, 1);
    leaf_gpa = {leaf[51:12], 12'h000} + TABLE_GPA_OFFSET;
    first_gpa = (leaf_gpa & ~52'h3FFF_FFFF) + 52'h4000_0000;
    if (size == 0)
      checked_gpa = tables.allocate(KIND_NONE, 0) + TABLE_GPA_OFFSET;
    else
      checked_gpa = (leaf_gpa & ~52'h3FFF_FFFF) + 52'h3FE0_0000;
    if (leaf_gpa[31:30] != 0 || (size == 0 && leaf_gpa[51:21] != checked_gpa[51:21]))
      fail($sformatf("table region case: leaf table at guest %013h and checked page at %013h %s",
                     leaf_gpa, checked_gpa, "are not placed as the case needs"));

    // mappings, first walk outside the table pages' 1 GB region
    tables.fl_map(d.fl_root, d.sl_root, iova_first, first_gpa, 0, FL_RW | FL_US | FL_A | FL_D);
    tables.sl_map(d.sl_root, 64'(first_gpa), 52'h8_0000_4000_0000, 0, SL_R | SL_W | SL_X);
    tables.fl_map(d.fl_root, d.sl_root, iova_next, checked_gpa, 0, FL_RW | FL_US | FL_A | FL_D);
    tables.sl_map(d.sl_root, 64'(checked_gpa), 52'h8_0000_8000_0000, size, SL_R | SL_W | SL_X);

    // warm walks
    counted_did = did;
    counted_pasid = 20'h0;
    if (kind == LEAF_SECOND)
      warm.push_back(make_request(second.sid, 0, 0, 64'(first_gpa)));
    warm.push_back(make_request(d.sid, 0, 0, iova_first));
    foreach (warm[i]) begin
      expect_reads("table region warm walk", warm[i], -1, -1);
      if (finished[$].completion.fault)
        fail($sformatf("table region warm walk of DID %04h at %016h faulted (%s)", did, warm[i].iova,
                       completion_text(finished[$].completion)));
    end
    end_warm($sformatf("table region, DID %04h", did));

    // checked walk, then the same walk again
    if (kind == LEAF_SECOND)
      checked = make_request(second.sid, 0, 0, 64'(checked_gpa));
    else
      checked = make_request(d.sid, 0, 0, iova_next);
    if (size == 0)
      entries = "level-4, level-3 and level-2";
    else
      entries = "level-4 and level-3";
    what = $sformatf("%s: %s walk of DID %04h at guest %013h under the second-level %s entries %s %013h cached",
                     leaf_kind_name(kind), size_name(size), did, checked_gpa, entries,
                     "that the walk of first-level table", leaf_gpa);
    expect_reads(what, checked, leaf_count(kind), 0);
    expect_reads({what, ", repeated"}, checked, leaf_count(kind), 0);
  endtask

  // Each kind has DIDs of its own in bits 11:8, and each pair of sizes in
  // bits 14:12. The second domain of a pair shares DID bits 3:0, DID bits
  // 4:0, every DID bit but 15, the first-level mix with another DID and
  // PASID, or the DID with another PASID.
  task automatic test_leaf_reads();
    int        kinds[$] = '{LEAF_SECOND, LEAF_FIRST, LEAF_NESTED_FIRST, LEAF_NESTED_SECOND};
    bit [15:0] dids[$] = '{16'h0F21, 16'h0E21, 16'h0D21, 16'h0C21};
    bit [19:0] pasid = 20'h15;
    bit [15:0] other_dids[$];
    bit [19:0] other_pasids[$];
    int        smaller[$] = '{0, 0, 1};
    int        larger[$] = '{2, 1, 2};
    cycle_limit = 60000;
    read_latency_min = 4;
    read_latency_max = 4;
    start_unit();
    foreach (kinds[k]) begin
      int        kind;
      bit [15:0] did;
      kind = kinds[k];
      did = dids[k];
      other_dids = '{did ^ 16'h0010, did ^ 16'h0060, did ^ 16'h8000};
      other_pasids = '{pasid, pasid, pasid};
      if (kind != LEAF_SECOND) begin
        other_dids.push_back(did + 16'h1);
        other_pasids.push_back(pasid + 20'h1);
        other_dids.push_back(did);
        other_pasids.push_back(pasid ^ 20'h20);
      end
      foreach (other_dids[n])
        foreach (smaller[j])
          leaf_alias_case(kind, did ^ (16'(j) << 12), pasid, smaller[j], other_dids[n] ^ (16'(j) << 12),
                          other_pasids[n], larger[j]);
      leaf_size_case(kind, did ^ 16'h0002, pasid);
      leaf_duplicate_case(kind, did ^ 16'h0004, pasid);
    end
    leaf_table_region_case(LEAF_NESTED_SECOND, 0, 16'h0200);
    leaf_table_region_case(LEAF_NESTED_SECOND, 1, 16'h0210);
    leaf_table_region_case(LEAF_SECOND, 0, 16'h0220);
    leaf_table_region_case(LEAF_SECOND, 1, 16'h0230);
    check_status_registers();
  endtask

  // BACK-PRESSURE AND RANDOM TRAFFIC
  task automatic test_backpressure();
    domain_t   domains[$];
    bit [51:0] small_leaf[$];                  // 4 KB leaves that the run unmaps and maps again
    int        small_domain[$];
    bit [63:0] saved[bit [51:0]];
    cycle_limit = 60000;
    cpl_mode = MODE_RANDOM;
    inv_mode = MODE_RANDOM;
    ar_mode = MODE_RANDOM;
    aw_mode = MODE_RANDOM;
    w_mode = MODE_RANDOM;
    ready_percent = 60;
    read_latency_min = 1;
    read_latency_max = 40;
    read_reorder = 1;
    write_latency_min = 1;
    write_latency_max = 10;
    done_delay_max = 20;
    start_unit(1, 1);
    set_stamp();
    domains.push_back(make_domain(16'h7000, 20'h1, 1, 16'h0081));
    domains.push_back(make_domain(16'h7001, 20'h2, 1, 16'h0082));
    domains.push_back(make_domain(16'h7100, 20'h1, 2, 16'h0083));
    domains.push_back(make_domain(16'h7180, 20'h5, 3, 16'h0084));
    domains.push_back(make_domain(16'h7181, 20'h6, 3, 16'h0085));
    domains.push_back(make_domain(16'h7200, 20'h0, 4, 16'h0086));
    foreach (domains[i])
      for (int p = 0; p < 24; p++) begin
        bit [63:0] flags = FL_P;
        int        size = $urandom_range(5) == 0 ? 1 : 0;
        if ($urandom_range(9) > 0) flags |= FL_RW;
        if ($urandom_range(9) > 0) flags |= FL_US;
        if ($urandom_range(3) > 0) flags |= FL_A;
        if ($urandom_range(2) > 0) flags |= FL_D;
        if ($urandom_range(9) == 0) flags |= FL_XD;
        map(domains[i], path(0, 1, p % 3, p), size, 0, flags, $urandom_range(7) == 0 ? SL_R : (SL_R | SL_W | SL_X));
        if (size == 0 && domains[i].pgtt != 4) begin
          small_leaf.push_back(leaf_entry(domains[i], path(0, 1, p % 3, p), 1));
          small_domain.push_back(i);
        end
      end

    for (int batch = 0; batch < 8; batch++) begin
      for (int i = 0; i < 120; i++) begin
        domain_t   d = domains[$urandom_range(domains.size() - 1)];
        request_t  r;
        bit [63:0] iova = path(0, 1, $urandom_range(3), $urandom_range(27));
        r = domain_request(d, iova, $urandom_range(1), $urandom_range(2) == 0, $urandom_range(5) == 0,
                           $urandom_range(3) == 0);
        if (d.pgtt == 4 && $urandom_range(1))
          r = make_request(d.sid, 0, 0, iova, r.read, r.write, r.exec, r.priv);
        send(r);
        if ($urandom_range(7) == 0)
          prq_queue.push_back(page_request(16'($urandom), $urandom_range(1), 20'($urandom), 52'($urandom),
                                           $urandom_range(1), 9'($urandom)));
      end
      queue_descriptor(descriptor(4, 1));
      queue_descriptor(descriptor(3, 0, 16'h7000, 20'h1, 64'($urandom) << 12));
      queue_descriptor(descriptor(2, 1));
      queue_wait();
      ring();

      // unmap or map again a few pages of one domain under traffic
      wait_cycles(200);
      begin
        int target = $urandom_range(small_leaf.size() - 1);
        domain_t d = domains[small_domain[target]];
        begin_change();
        for (int k = 0; k < small_leaf.size(); k++) begin
          bit [51:0] entry = small_leaf[k];
          if (small_domain[k] != small_domain[target] || $urandom_range(2) != 0)
            continue;
          if (saved.exists(entry)) begin
            tables.write(entry, saved[entry]);
            saved.delete(entry);
          end else begin
            saved[entry] = tables.read(entry);
            tables.write(entry, 0);
          end
        end
        break_all_monitors();
        if (d.pgtt == 2)
          queue_descriptor(descriptor(2, 2, d.did));
        else
          queue_descriptor(descriptor(6, 0, d.did, d.pasid));
        drain_queue();
        end_change();
      end
      wait_taken(120 * (batch + 1), 40000);
    end
    wait_quiet(40000);
    apb_write(REG_PRS, 32'h7);
    check_status_registers();
  endtask

  // CORE RESET (DR-9)
  function automatic void random_traffic(int count);
    for (int i = 0; i < count; i++) begin
      bit [15:0] sid = 16'h7800 + 16'($urandom_range(3));
      send(make_request(sid, 1, 20'h1, path(0, 1, 0, $urandom_range(15)), 1, $urandom_range(1)));
      if ($urandom_range(5) == 0)
        prq_queue.push_back(page_request(16'($urandom), 1, 20'($urandom), 52'($urandom), $urandom_range(1),
                                         9'($urandom)));
    end
  endfunction

  function automatic void reset_domains();
    for (int i = 0; i < 4; i++) begin
      domain_t d = make_domain(16'h7800 + 16'(i), 20'h1, i == 3 ? 4 : i + 1, 16'(16'h0090 + i));
      for (int p = 0; p < 16; p++)
        map(d, path(0, 1, 0, p), 0, 0, p[0] ? (FL_RW | FL_US) : (FL_RW | FL_US | FL_A | FL_D));
    end
  endfunction

  // Offer a request and an APB read in the first cycle after the core reset ends
  task automatic after_core_reset();
    longint    rise;
    bit [31:0] data;
    int        accepted_before = accepted_count;
    send_queue.push_front(make_request(16'h7800, 1, 20'h1, 64'h0000_0000_4242_4000, 1, 1));
    apb_queue.push_back('{write: 0, address: REG_VER, data: 0, check: 0});
    wait (rst_n);
    rise = cycle;
    while (accepted_count == accepted_before && cycle - rise < 40)
      @(posedge clk);
    if (accepted_count == accepted_before || outstanding.num() == 0 && finished[$].accepted - rise > 6)
      fail($sformatf("no request accepted within 6 cycles of the core reset's end"));
    wait (apb_queue.size() == 0 && apb_phase == 0);
    if (!apb_last_error)
      fail("APB access in the first cycle after the core reset did not end with PSLVERR");

    // accesses after the window must work
    #(3 * pclk_period + 6 * clk_period + 2 * pclk_period);
    apb_read(REG_VER, data);
    apb_read(REG_ECAP + 4, data);
    check_status_registers();
    check_register(REG_RTADDR);
    wait_quiet();
  endtask

  task automatic test_core_reset();
    cycle_limit = 50000;
    read_latency_min = 4;
    read_latency_max = 30;
    read_reorder = 1;
    cpl_mode = MODE_RANDOM;
    for (int round = 0; round < 3; round++) begin
      start_unit();
      set_stamp();
      if (round == 0)
        reset_domains();
      else
        flush_all();
      random_traffic(120);
      wait_cycles($urandom_range(200, 600));
      fork
        core_reset_pulse(reset_length);
      join_none
      wait (!rst_n);
      note($sformatf("core reset with %0d requests outstanding, %0d reads pending", outstanding.num(), reads.size()));
      after_core_reset();
      send_queue.delete();
      prq_queue.delete();
    end
    start_unit();
    write_order_after_reset();
    flush_all();
    random_traffic(60);
    wait_quiet();
  endtask

  // WRITE ORDER AFTER A CORE RESET
  // Slots 0 to SLOTS-3 write before the reset, so the write arbiter's
  // round-robin position ends below the top slot. After the reset a wait
  // status write and a page request write fill the AW buffer with AWREADY
  // low, because a slot write there would move the position itself. Every
  // slot then waits with an Accessed update, and once AWREADY rises slot 0
  // must be granted first and the others in slot order.
  task automatic write_order_after_reset();
    domain_t d;
    int      latency_min = read_latency_min;
    int      latency_max = read_latency_max;
    bit      reorder = read_reorder;
    int      completion_mode = cpl_mode;
    int      last;
    bit      formed;
    int      lowest = -1;
    int      highest = -1;
    int      waiting = 0;
    int      beats;
    int      index;
    longint  start;
    string   label = "write order after reset";
    read_latency_min = 4;
    read_latency_max = 4;
    read_reorder = 0;
    cpl_mode = MODE_ALWAYS;
    set_stamp();
    d = make_domain(new_sid(), 20'h1, 1, 16'h007C);
    map(d, path(1, 1, 1, 200));
    for (int k = 0; k < slots; k++) begin
      map(d, path(1, 1, 1, 4 * k), 0, 0, FL_RW | FL_US);
      map(d, path(1, 1, 1, 64 + 4 * k), 0, 0, FL_RW | FL_US);
    end
    expect_outcome({label, ", caches warmed"}, domain_request(d, path(1, 1, 1, 200)), 0);

    // slot writes ahead of the reset
    break_all_monitors();
    slot_write_ids.delete();
    index = taken_count;
    for (int k = 0; k < slots - 2; k++)
      send(domain_request(d, path(1, 1, 1, 4 * k)));
    wait_taken(index + slots - 2);
    wait_quiet();
    note($sformatf("%s: slot writes before the reset %p", label, slot_write_ids));
    last = slot_write_ids.size() > 0 ? int'(slot_write_ids[$]) : -1;

    // core reset of minimum length
    fork
      core_reset_pulse(reset_length);
    join_none
    wait (!rst_n);
    slot_write_ids.delete();
    after_core_reset();
    start_unit();
    flush_all();
    expect_outcome({label, ", caches warmed again"}, domain_request(d, path(1, 1, 1, 200)), 0);

    // status and page request writes fill the AW buffer
    aw_mode = MODE_HOLD;
    beats = w_beats;
    queue_wait();
    ring();
    prq_queue.push_back(page_request(16'h7810, 1, 20'h1, 52'h4_2420_0001, 0, 9'h1));
    start = cycle;
    while (w_beats < beats + 2 && cycle - start < 2000)
      @(posedge clk);

    // every slot waits with an Accessed update
    break_all_monitors();
    index = taken_count;
    for (int k = 0; k < slots; k++)
      send(domain_request(d, path(1, 1, 1, 64 + 4 * k)));
    start = cycle;
    for (int k = 0; k < slots; k++)
      while (!monitor_valid[k] && cycle - start < 3000)
        @(posedge clk);
    wait_cycles(10);
    for (int k = 0; k < slots; k++)
      if (monitor_valid[k]) begin
        waiting++;
        highest = k;
        if (lowest < 0)
          lowest = k;
      end

    // W is always ready, so its beats count every push into the AW buffer.
    formed = w_beats == beats + 2 && slot_write_ids.size() == 0 && waiting >= 2 && lowest < last && highest > last;
    if (!formed)
      fail($sformatf("%s: case did not form, %0d of 2 writes held, %0d slot writes since the reset, %0d slots waiting from %0d to %0d, last slot write before the reset from %0d",
                     label, w_beats - beats, slot_write_ids.size(), waiting, lowest, highest, last));

    // grants from the lowest waiting slot on
    aw_mode = MODE_ALWAYS;
    wait_taken(index + slots);
    wait_quiet();
    note($sformatf("%s: slot writes after the reset %p", label, slot_write_ids));
    if (formed && slot_write_ids.size() != waiting)
      fail($sformatf("%s: %0d slot writes, expected %0d", label, slot_write_ids.size(), waiting));
    else if (formed && slot_write_ids[0] != lowest)
      fail($sformatf("%s: slot %0d wrote first, expected slot %0d, the lowest waiting (last slot write before the reset from %0d), order %p",
                     label, slot_write_ids[0], lowest, last, slot_write_ids));
    else if (formed)
      check_write_order(label, 1);
    read_latency_min = latency_min;
    read_latency_max = latency_max;
    read_reorder = reorder;
    cpl_mode = completion_mode;
  endtask

  // APB RESET (DR-7)
  task automatic apb_reset_pulse();
    @(posedge pclk);
    #0.5;
    presetn = 0;
    #(reset_length);
    presetn = 1;
    apb_rise_time = $realtime;
  endtask

  task automatic test_apb_reset();
    bit [31:0] data;
    real       transfer;
    realtime   start;
    cycle_limit = 60000;
    start_unit();
    set_stamp();
    reset_domains();
    apb_write(REG_IECTL, 0);
    drain_queue(1);

    // presetn alone in the middle of a write, with core traffic going on
    for (int round = 0; round < 3; round++) begin
      bit [31:0] old_value = registers.rtaddr[31:0];
      bit [31:0] new_value = 32'h0123_0000 + 32'(round) * 32'h1000;
      int        taken = taken_count;
      random_traffic(40);
      apb_queue.push_back('{write: 1, address: REG_RTADDR, data: new_value, check: 0});
      wait (apb_phase != 0);
      repeat ($urandom_range(3)) @(posedge pclk);
      apb_checks_on = 0;
      apb_reset_pulse();
      apb_read(REG_RTADDR, data, 0);
      apb_checks_on = 1;
      if (apb_last_error || (data != old_value && data != new_value))
        fail($sformatf("RTADDR reads %08h (PSLVERR %0d) after a write cut by the APB reset", data, apb_last_error));
      registers.rtaddr[31:0] = data;
      apb_write(REG_RTADDR, tables.root_table[31:0]);
      check_register(REG_RTADDR);
      wait_quiet();
      if (taken_count == taken)
        fail("core stopped during the APB reset");
      wait_cycles(120);
    end
    check_status_registers();
    apb_write(REG_ICS, 1);
    apb_write(REG_IECTL, 32'h8000_0000);

    // the length of one register write transfer, in core cycles
    start = $realtime;
    apb_write(REG_FECTL, 32'h8000_0000);
    transfer = ($realtime - start) / clk_period;
    note($sformatf("APB write takes %0.1f core cycles", transfer));

    // DR-7: a core reset of minimum length started in each cycle of a write
    apb_checks_on = 0;
    irq_check_on = 0;
    for (int offset = -8; offset <= int'(transfer) + 4; offset++) begin
      realtime begin_time;
      realtime fall;
      @(posedge pclk);
      begin_time = $realtime + 25.0;
      fall = begin_time + offset * clk_period;
      fork
        begin
          #(fall - $realtime);
          rst_n = 0;
          #(reset_length);
          rst_n = 1;
        end
        begin
          #20.0;
          apb_queue.push_back('{write: 1, address: REG_RTADDR, data: 32'h00AB_C000, check: 0});
        end
      join
      wait (apb_queue.size() == 0 && apb_phase == 0);
      if (offset < 0 && !apb_last_error)
        fail($sformatf("write started %0d core cycles into a core reset ended without PSLVERR", -offset));
      #(3 * pclk_period + 6 * clk_period + 2 * pclk_period);
      apb_read(REG_RTADDR, data, 0);
      if (apb_last_error || data != 0)
        fail($sformatf("core reset %0d cycles into a write: RTADDR reads %08h after the reset (PSLVERR %0d)",
                       offset, data, apb_last_error));
    end
    apb_checks_on = 1;
    irq_check_on = 1;

    // both resets together at minimum length from a random state
    for (int round = 0; round < 3; round++) begin
      start_unit();
      flush_all();
      random_traffic(60);
      apb_queue.push_back('{write: 0, address: REG_IQH, data: 0, check: 0});
      apb_queue.push_back('{write: 1, address: REG_PQH, data: 32'h40, check: 0});
      wait_cycles($urandom_range(100, 500));
      apb_checks_on = 0;
      fork
        core_reset_pulse(reset_length);
        begin
          #($urandom_range(0, 5000) / 1000.0);
          presetn = 0;
          #(reset_length);
          presetn = 1;
          apb_rise_time = $realtime;
        end
      join
      send_queue.delete();
      prq_queue.delete();
      apb_queue.delete();
      #(3 * pclk_period + 6 * clk_period + 2 * pclk_period);
      apb_checks_on = 1;
      check_status_registers();
      check_register(REG_RTADDR);
      check_register(REG_IQA);
      check_register(REG_PQH);
      wait_quiet();
    end
    start_unit();
    flush_all();
    random_traffic(40);
    wait_quiet();
  endtask

  // ==========================================================================
  // SLOT ROTATION
  // ==========================================================================

  // Slots are allocated lowest index first, so a directed case runs in slot k
  // while slots 0 to k-1 hold blocker walks whose reads memory keeps back.
  domain_t blocker;
  bit      blocker_made;
  int      blocked;                            // slots held by blockers

  function automatic void make_blocker();
    if (blocker_made)
      return;
    set_stamp();
    blocker = make_domain(16'hFEF0, 20'h1, 2, 16'h0FEF);
    for (int i = 0; i < 32; i++)
      map(blocker, path(0, 0, 1, i));
    blocker_made = 1;
  endfunction

  task automatic occupy_slots(int count);
    longint start = cycle;
    bit     held = 0;
    make_blocker();
    held_ids = 32'((64'd1 << count) - 1);
    for (int i = 0; i < count; i++)
      send(domain_request(blocker, path(0, 0, 1, i)));
    while (!held) begin
      @(posedge clk);
      held = 1;
      for (int i = 0; i < count; i++)
        if (id_busy[i] == 0)
          held = 0;
      if (cycle - start > 2000) begin
        fail($sformatf("blocker walks did not take slots 0 to %0d", count - 1));
        break;
      end
    end
    blocked = count;
  endtask

  task automatic free_slots();
    longint start = cycle;
    held_ids = 0;
    blocked = 0;
    while (outstanding.num() > 0 || send_queue.size() > 0 || presenting_request) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail("blocker walks never completed");
        break;
      end
    end
    wait_cycles(4);
  endtask

  // Run one request in the first slot above the blockers and count its reads.
  // A negative count is not checked.
  task automatic expect_reads(string what, request_t r, int paging, int structure);
    int index = taken_count;
    int all_before = slot_reads;
    int own_before = id_reads[blocked];
    int structure_before = id_structure_reads[blocked];
    int own;
    int own_structure;
    wait_cycles(8);
    send(r);
    wait_taken(index + 1);
    own = id_reads[blocked] - own_before;
    own_structure = id_structure_reads[blocked] - structure_before;
    if (slot_reads - all_before != own)
      fail($sformatf("%s: read by a slot other than slot %0d", what, blocked));
    if ((paging >= 0 && own - own_structure != paging) || (structure >= 0 && own_structure != structure))
      fail($sformatf("%s: slot %0d made %0d paging and %0d structure reads, the cached state needs %0d and %0d",
                     what, blocked, own - own_structure, own_structure, paging, structure));
  endtask

  function automatic bit [19:0] random_pasid();
    return 20'($urandom);
  endfunction

  // A source ID with no tables yet, on a bus below C0 (the root-absent cases use C0 and up)
  function automatic bit [15:0] new_sid();
    bit [15:0] sid;
    do
      sid = 16'($urandom_range(16'hBFFF));
    while (tables.directory.exists(sid) || context_made.exists(sid));
    return sid;
  endfunction

  // Flush every cache with a context-cache descriptor and no wait behind it, so
  // that it can run beside blocker walks. It restarts each blocker once.
  task automatic flush_without_wait();
    int     fetched = descriptors_fetched;
    longint start = cycle;
    queue_descriptor(descriptor(1, 1));
    ring();
    while (descriptors_fetched == fetched) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail("flush descriptor never fetched");
        break;
      end
    end
    wait_cycles(20);
  endtask

  // Context and PASID faults, cached state and paging faults in slot k
  task automatic slot_faults(int k);
    bit [7:0]  bus = 8'h40 + 8'(k);
    bit [7:0]  other_bus = 8'h60 + 8'(k);
    bit [15:0] did = 16'h1000 + 16'(k) * 16;
    bit [2:0]  pdts = 3'(k % 7);
    bit [15:0] sid;
    bit [19:0] pasid;
    bit [19:0] near_pasid;
    domain_t   d;
    domain_t   e;
    set_stamp();

    // CONTEXT AND PASID FAULTS
    expect_outcome("root entry absent", make_request({8'hC0 + 8'(k), 8'h11}, 1, 1, path(1, 1, 1, 1)),
                   FAULT_ROOT_NOT_PRESENT);
    tables.set_context({bus, 8'h01}, 0, 1, 3'd7);
    expect_outcome("context entry absent", make_request({bus, 8'h01}, 1, 1, path(1, 1, 1, 1)),
                   FAULT_CONTEXT_NOT_PRESENT);
    tables.set_context({bus, 8'h82}, 1, 0, 3'd7);
    context_made[{bus, 8'h82}] = 1;
    d = make_domain({bus, 8'h82}, 20'h0, 4, did + 1, 1, 3'($urandom));
    expect_outcome("PASID with PASIDE 0", make_request({bus, 8'h82}, 1, random_pasid(), path(1, 1, 1, 1)),
                   FAULT_PASID_DISABLED);
    expect_page("request without PASID", make_request({bus, 8'h82}, 0, 0, path(1, 1, 1, 1)), 0, 1, 1, 1, did + 1, 0);

    tables.set_context({bus, 8'h03}, 1, 1, pdts);
    context_made[{bus, 8'h03}] = 1;
    pasid = 20'($urandom) & ((20'h1 << (pdts + 13)) - 1);
    d = make_domain({bus, 8'h03}, pasid, 4, did + 2);
    near_pasid = pasid | (20'h1 << $urandom_range(19, pdts + 13));
    expect_outcome("PASID beyond the directory", make_request({bus, 8'h03}, 1, near_pasid, path(1, 1, 1, 1)),
                   FAULT_PASID_RANGE);
    expect_outcome("PASID inside the directory", make_request({bus, 8'h03}, 1, pasid, path(1, 1, 1, 1)), 0);

    tables.set_context({bus, 8'h04}, 1, 1, 3'd7);
    expect_outcome("PASID directory entry absent", make_request({bus, 8'h04}, 1, random_pasid(), path(1, 1, 1, 1)),
                   FAULT_DIRECTORY_ABSENT);
    tables.set_context({bus, 8'h05}, 1, 1, 3'd7);
    pasid = random_pasid();
    tables.set_pasid_entry({bus, 8'h05}, pasid, 0, 0, 0, 0, 0, 0, 0);
    expect_outcome("PASID entry absent", make_request({bus, 8'h05}, 1, pasid, path(1, 1, 1, 1)),
                   FAULT_PASID_ENTRY_ABSENT);
    tables.set_context({bus, 8'h06}, 1, 1, 3'd7);
    pasid = random_pasid();
    case (k % 4)
      0: tables.set_pasid_entry({bus, 8'h06}, pasid, 1, 5 + k % 3, did + 3, 0, 0, 1);
      1: tables.set_pasid_entry({bus, 8'h06}, pasid, 1, 3, did + 3, tables.allocate(KIND_SECOND, 4),
                                tables.allocate(KIND_FIRST, 4), 1, 3'd2, 2'd2);
      2: tables.set_pasid_entry({bus, 8'h06}, pasid, 1, 2, did + 3, tables.allocate(KIND_SECOND, 4), 0, 1, 3'd1);
      default: tables.set_pasid_entry({bus, 8'h06}, pasid, 1, 0, did + 3, 0, 0, 1);
    endcase
    expect_outcome("unsupported PASID entry", make_request({bus, 8'h06}, 1, pasid, path(1, 1, 1, 1)),
                   FAULT_PASID_ENTRY_BAD);
    d = make_domain({bus, 8'h07}, random_pasid(), k % 2 ? 3 : 1, did + 4, 0, k % 2 ? 3'd2 : 3'($urandom));
    map(d, path(1, 1, 1, 1));
    expect_outcome("supervisor request with SRE 0", domain_request(d, path(1, 1, 1, 1), 1, 0, 0, 1), FAULT_SUPERVISOR);
    expect_outcome("user request with SRE 0", domain_request(d, path(1, 1, 1, 1)), 0);

    // CACHED STATE
    // Each domain is new, so the first walk reads everything and fills the
    // caches, and the second one reads only its leaf entries.
    d = make_domain({bus, 8'h10}, random_pasid(), 1, did + 5, 1, 3'($urandom));
    map(d, path(2, 3, 4, 5));
    map(d, path(2, 3, 4, 6));
    expect_reads("first-level walk", domain_request(d, path(2, 3, 4, 5)), 4, 4);
    expect_reads("cached first-level walk", domain_request(d, path(2, 3, 4, 6), 1, 1, 1), 1, 0);
    d = make_domain({bus, 8'h11}, random_pasid(), 2, did + 6);
    map(d, path(0, 3, 4, 5));
    map(d, path(0, 3, 4, 6), 0, 0, 0, SL_R | SL_X);
    expect_reads("second-level walk", domain_request(d, path(0, 3, 4, 5)), 4, 4);
    expect_reads("cached second-level walk", domain_request(d, path(0, 3, 4, 6), 1, 0, 1), 1, 0);
    d = make_domain({bus, 8'h12}, random_pasid(), 3, did + 7);
    map(d, path(0, 5, 4, 5));
    map(d, path(0, 5, 4, 6));
    expect_reads("nested walk", domain_request(d, path(0, 5, 4, 5)), -1, 4);
    expect_reads("cached nested walk", domain_request(d, path(0, 5, 4, 6), 1, 1), 2, 0);

    // Two keys in one context set and one PASID set, after a flush so that
    // both sets are empty. Random keys toggle every tag bit over the slots.
    flush_without_wait();
    d = make_domain(new_sid(), random_pasid(), 4, did + 8, 1, 3'($urandom));
    do
      sid = (new_sid() & 16'hFF80) | 16'(d.sid[6:0]);
    while (tables.directory.exists(sid));
    e = make_domain(sid, {random_pasid() & 20'hFFF80, d.pasid[6:0]}, 4, did + 9);
    expect_reads("pass-through walk", domain_request(d, 64'h0000_1234_5678_9000), 0, 4);
    expect_reads("pass-through walk in the same sets", domain_request(e, 64'h0000_1234_5678_A000), 0, 4);
    expect_reads("cached pass-through request", domain_request(d, 64'h0000_1234_5678_B000), 0, 0);
    expect_reads("cached pass-through request in the same sets", domain_request(e, 64'h0000_1234_5678_C000), 0, 0);

    // TRANSLATION DISABLED
    apb_write(REG_GCMD, 32'h0400_0000);
    expect_page("translation disabled", make_request(new_sid(), 1, random_pasid(), 64'({$urandom, $urandom}), 1, 1),
                0, 1, 1, 1, 0, 0);
    apb_write(REG_GCMD, 32'h8400_0000);

    // PAGING FAULTS
    first_level_faults(make_domain({other_bus, 8'h01}, random_pasid(), 1, did + 10, 1, 3'($urandom)));
    first_level_faults(make_domain({other_bus, 8'h02}, random_pasid(), 3, did + 11));
    second_level_faults(make_domain({other_bus, 8'h03}, random_pasid(), 2, did + 12));
  endtask

  // Error responses at every stage of a walk in slot k, on new domains so
  // that every read is a miss
  task automatic slot_errors(int k);
    domain_t   d;
    bit [63:0] iova = path(0, 1 + k % 2, 2, 3);
    bit [51:0] address;
    int        level;
    set_stamp();
    d = make_domain(new_sid(), random_pasid(), 2, 16'h2000 + 16'(k) * 16 + 1);
    map(d, iova);
    slot_error("root entry read error", tables.root_entry_address(d.sid), domain_request(d, iova), FAULT_STRUCTURE_ERROR);
    d = make_domain(new_sid(), random_pasid(), 1, 16'h2000 + 16'(k) * 16 + 2);
    map(d, iova);
    slot_error("context entry read error", tables.context_entry_address(d.sid), domain_request(d, iova),
               FAULT_STRUCTURE_ERROR);
    d = make_domain(new_sid(), random_pasid(), 3, 16'h2000 + 16'(k) * 16 + 3);
    map(d, iova);
    slot_error("PASID directory read error", tables.directory_entry_address(d.sid, d.pasid), domain_request(d, iova),
               FAULT_STRUCTURE_ERROR);
    d = make_domain(new_sid(), random_pasid(), 4, 16'h2000 + 16'(k) * 16 + 4);
    slot_error("PASID entry read error", tables.pasid_entry_address(d.sid, d.pasid), domain_request(d, iova),
               FAULT_STRUCTURE_ERROR);

    level = $urandom_range(4, 1);
    d = make_domain(new_sid(), random_pasid(), 1, 16'h2000 + 16'(k) * 16 + 5);
    map(d, iova);
    slot_error($sformatf("first-level level %0d read error", level), leaf_entry(d, iova, level),
               domain_request(d, iova), FAULT_PAGING_ERROR);
    level = $urandom_range(4, 1);
    d = make_domain(new_sid(), random_pasid(), 2, 16'h2000 + 16'(k) * 16 + 6);
    map(d, iova);
    slot_error($sformatf("second-level level %0d read error", level), tables.sl_entry(d.sl_root, iova, level),
               domain_request(d, iova), FAULT_PAGING_ERROR);
    level = $urandom_range(4, 1);
    d = make_domain(new_sid(), random_pasid(), 3, 16'h2000 + 16'(k) * 16 + 7);
    map(d, iova);
    case ($urandom_range(2))
      0: address = leaf_entry(d, iova, level);
      1: begin
        address = tables.fl_entry(d.fl_root, d.sl_root, iova, level);
        address = tables.sl_entry(d.sl_root, 64'({address[51:12], 12'h000} + TABLE_GPA_OFFSET), 1);
      end
      default: address = tables.sl_entry(d.sl_root, 64'(data_gpa(d, iova)), level);
    endcase
    slot_error("nested walk read error", address, domain_request(d, iova), FAULT_PAGING_ERROR);

    // flag update errors on a leaf with A and D clear
    d = make_domain(new_sid(), random_pasid(), k % 2 ? 3 : 1, 16'h2000 + 16'(k) * 16 + 8);
    map(d, iova, 0, 0, FL_RW | FL_US);
    address = leaf_entry(d, iova, 1);
    memory.exclusive_read_error[address[51:5]] = 2'b10 + 2'($urandom_range(1));
    expect_outcome("exclusive read error", domain_request(d, iova), FAULT_PAGING_ERROR);
    memory.exclusive_read_error.delete(address[51:5]);
    memory.write_error[address[51:5]] = 2'b10 + 2'($urandom_range(1));
    expect_outcome("flag write error", domain_request(d, iova, 1, 1), FAULT_FLAG_WRITE_ERROR);
    memory.write_error.delete(address[51:5]);
    exclusive_support = 0;
    model.exclusive_monitor = 0;
    expect_outcome("no exclusive monitor", domain_request(d, iova), FAULT_NO_MONITOR);
    exclusive_support = 1;
    model.exclusive_monitor = 1;
    expect_outcome("flag update after the errors", domain_request(d, iova, 1, 1), 0);
  endtask

  task automatic slot_error(string what, bit [51:0] address, request_t r, bit [7:0] reason);
    memory.read_error[address[51:5]] = 2'b10 + 2'($urandom_range(1));
    expect_outcome(what, r, reason);
    memory.read_error.delete(address[51:5]);
  endtask

  // INVALIDATION MATCHING IN EACH SLOT
  // The walk in the slot under test is held at its last read while a
  // descriptor is broadcast. A matched walk restarts and reads again after the
  // read is released, and a walk that is not matched makes no further read.
  task automatic send_descriptor(bit [255:0] desc);
    int     fetched = descriptors_fetched;
    longint start = cycle;
    queue_descriptor(desc);
    ring();
    while (descriptors_fetched == fetched) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail("descriptor never fetched");
        break;
      end
    end
    wait_cycles(20);
  endtask

  task automatic wait_read_issued(bit [46:0] beat, int slot = -1);
    longint start = cycle;
    bit     issued = 0;
    if (slot < 0)
      slot = blocked;
    while (!issued) begin
      @(posedge clk);
      foreach (reads[i])
        if (reads[i].address[51:5] == beat && reads[i].id == slot)
          issued = 1;
      if (cycle - start > 3000) begin
        fail($sformatf("slot %0d never read %013h", slot, {beat, 5'b0}));
        break;
      end
    end
  endtask

  task automatic match_case(string what, request_t r, bit [51:0] held_address, bit [255:0] desc, bit restart);
    bit [46:0] beat = held_address[51:5];
    int        index = taken_count;
    int        reads_before = id_reads[blocked];
    int        at_release;
    int        total;
    held_beats[beat] = 1;
    send(r);
    wait_read_issued(beat);
    send_descriptor(desc);
    at_release = id_reads[blocked] - reads_before;
    held_beats.delete(beat);
    wait_taken(index + 1);
    total = id_reads[blocked] - reads_before;
    if (restart && total == at_release)
      fail($sformatf("%s: walk in slot %0d was not restarted", what, blocked));
    if (!restart && total != at_release)
      fail($sformatf("%s: walk in slot %0d read %0d more entries after the descriptor, so it restarted", what,
                     blocked, total - at_release));
  endtask

  function automatic bit [63:0] random_iova();
    return 64'({$urandom, $urandom}) & 64'h0000_7FFF_FFFF_F000;
  endfunction

  // An address inside or outside the 2^mask pages from iova
  function automatic bit [63:0] range_address(bit [63:0] iova, bit [5:0] mask, bit covered);
    bit [63:0] low = ((64'd1 << mask) - 1) << 12;
    if (covered)
      return (iova & ~low) | (random_iova() & low);
    return iova ^ (64'd1 << $urandom_range(63, 12 + mask));
  endfunction

  function automatic bit [15:0] flip_bit(bit [15:0] value);
    return value ^ (16'd1 << $urandom_range(15));
  endfunction

  // Warm the blocker domain, so that blockers know their DID and match only
  // descriptors that match every slot
  task automatic occupy_warm(int count);
    int index = taken_count;
    make_blocker();
    send(domain_request(blocker, path(0, 0, 1, 31)));
    wait_taken(index + 1);
    occupy_slots(count);
  endtask

  task automatic slot_invalidations(int k);
    domain_t   ds;
    domain_t   df;
    domain_t   dn;
    domain_t   dc;
    bit [63:0] iova = random_iova();
    bit [51:0] leaf_s;
    bit [51:0] leaf_f;
    bit [51:0] leaf_n;
    bit [5:0]  mask = 6'($urandom_range(9));
    bit [15:0] did = 16'h4000 + 16'(k) * 16;
    bit [19:0] pasid_bit = 20'd1 << $urandom_range(19);
    set_stamp();
    ds = make_domain(new_sid(), random_pasid(), 2, did + 1);
    df = make_domain(new_sid(), random_pasid(), 1, did + 2, 1, 3'($urandom));
    dn = make_domain(new_sid(), random_pasid(), 3, did + 3);
    map(ds, iova);
    map(df, iova);
    map(dn, iova);
    leaf_s = tables.sl_entry(ds.sl_root, iova, 1);
    leaf_f = leaf_entry(df, iova, 1);
    leaf_n = tables.sl_entry(dn.sl_root, 64'(data_gpa(dn, iova)), 1);

    // descriptors that no blocker matches
    occupy_warm(k);
    match_case("IOTLB domain", domain_request(ds, iova), leaf_s, descriptor(2, 2, ds.did), 1);
    match_case("IOTLB domain, other DID", domain_request(ds, iova), leaf_s, descriptor(2, 2, flip_bit(ds.did)), 0);
    match_case("IOTLB page in range", domain_request(ds, iova), leaf_s,
               descriptor(2, 3, ds.did, 0, range_address(iova, mask, 1), mask), 1);
    match_case("IOTLB page out of range", domain_request(ds, iova), leaf_s,
               descriptor(2, 3, ds.did, 0, range_address(iova, mask, 0), mask), 0);
    match_case("IOTLB page, other DID", domain_request(ds, iova), leaf_s,
               descriptor(2, 3, flip_bit(ds.did), 0, iova, mask), 0);
    match_case("IOTLB page out of range, nested", domain_request(dn, iova), leaf_n,
               descriptor(2, 3, dn.did, 0, range_address(iova, mask, 0), mask), 1);
    match_case("PASID-based IOTLB", domain_request(df, iova), leaf_f, descriptor(6, 0, df.did, df.pasid), 1);
    match_case("PASID-based IOTLB, other PASID", domain_request(df, iova), leaf_f,
               descriptor(6, 0, df.did, df.pasid ^ pasid_bit), 0);
    match_case("PASID-based IOTLB, other DID", domain_request(df, iova), leaf_f,
               descriptor(6, 0, flip_bit(df.did), df.pasid), 0);
    match_case("PASID-based IOTLB page in range", domain_request(dn, iova), leaf_n,
               descriptor(6, 1, dn.did, dn.pasid, range_address(iova, mask, 1), mask), 1);
    match_case("PASID-based IOTLB page out of range", domain_request(dn, iova), leaf_n,
               descriptor(6, 1, dn.did, dn.pasid, range_address(iova, mask, 0), mask), 0);
    match_case("device-TLB", domain_request(dn, iova), leaf_n, descriptor(3 + 5 * (k % 2), 0, dn.did, dn.pasid, iova), 0);
    match_case("interrupt entry cache", domain_request(df, iova), leaf_f, descriptor(4, 1), 0);

    // descriptors that match every busy slot, two for each set of blockers
    match_case("context cache", domain_request(ds, iova), leaf_s, descriptor(1, 1 + k % 3), 1);
    match_case("IOTLB global", domain_request(df, iova), leaf_f, descriptor(2, 1), 1);
    free_slots();
    occupy_warm(k);
    match_case("PASID cache", domain_request(dn, iova), leaf_n, descriptor(7, k % 2, dn.did, dn.pasid), 1);

    // a walk whose PASID entry is not read yet matches any broadcast
    dc = make_domain(new_sid(), random_pasid(), 2, did + 4);
    map(dc, iova);
    match_case("walk with DID not known", domain_request(dc, iova),
               k % 2 ? tables.pasid_entry_address(dc.sid, dc.pasid) : tables.root_entry_address(dc.sid),
               descriptor(2, 2, flip_bit(dc.did)), 1);
    free_slots();
  endtask

  // ==========================================================================
  // CHOICE STAGE
  // ==========================================================================

  // A nested walk meets a descriptor released in each cycle of a window around
  // one of its steps. The walk or its caches hold an entry from before a table
  // change, so a walk that meets the broadcast must restart, and the walk after
  // the wait must see the new tables. Each step swaps the entry to its other
  // value, so the caches start every step warm with the tables it changes.
  localparam int CHOICE_FIRST_PROBE = 0;        // anchored on the acceptance
  localparam int CHOICE_SECOND_PROBE = 1;       // anchored on the first-level leaf beat
  localparam int CHOICE_FIRST_FILL = 2;         // anchored on the second-level beat of the level-3 table

  domain_t   choice_domain;
  bit [63:0] choice_iova;
  bit [51:0] choice_first_entry;                // level-4 entry on the first-level path
  bit [63:0] choice_first_value[2];
  bit [51:0] choice_second_entry;               // level-2 entry on the second-level path of the page
  bit [63:0] choice_second_value[2];

  function automatic string choice_name(int kind);
    case (kind)
      CHOICE_FIRST_PROBE:  return "first-level probe";
      CHOICE_SECOND_PROBE: return "second-level probe";
      default:             return "first-level fill";
    endcase
  endfunction

  // Present r so that it is accepted in cycle "at" and release the held fetch
  // in cycle at + delay. An idle unit raises rc_req_ready every other cycle,
  // so "at" keeps the parity of the last acceptance.
  task automatic accept_at_fetch(request_t r, bit [46:0] fetch, int delay);
    longint at = cycle + 4 + (delay < 0 ? -delay : 0);
    longint last;
    if ((at - last_accepted) % 2 != 0)
      at++;
    last = delay > 0 ? at + delay : at;
    while (cycle + 1 <= last) begin
      if (cycle + 1 == at)
        send(r);
      if (cycle + 1 == at + delay)
        release_fetch(fetch);
      if (cycle + 1 < last)
        @(posedge clk);
      else
        last = 0;
    end
    wait_cycles(2);
    if (last_accepted != at)
      fail($sformatf("choice stage: request accepted in cycle %0d, planned for %0d", last_accepted, at));
  endtask

  function automatic bit reads_of_beat(bit [46:0] beat);
    foreach (reads[i])
      if (reads[i].address[51:5] == beat)
        return 1;
    return 0;
  endfunction

  // Release the held anchor beat in cycle "at" and the held fetch in cycle at + delay
  task automatic release_at_fetch(bit [46:0] anchor, bit [46:0] fetch, int delay);
    longint at = cycle + 1 + (delay < 0 ? -delay : 0);
    longint last = delay > 0 ? at + delay : at;
    while (cycle + 1 <= last) begin
      if (cycle + 1 == at)
        held_beats.delete(anchor);
      if (cycle + 1 == at + delay)
        release_fetch(fetch);
      if (cycle + 1 < last)
        @(posedge clk);
      else
        last = 0;
    end
  endtask

  task automatic choice_change(int kind, int value);
    if (kind == CHOICE_SECOND_PROBE)
      tables.write(choice_second_entry, choice_second_value[value]);
    else
      tables.write(choice_first_entry, choice_first_value[value]);
  endtask

  function automatic bit [255:0] choice_descriptor(int kind);
    if (kind == CHOICE_SECOND_PROBE)
      return descriptor(2, 3, choice_domain.did, 0, choice_iova, 0);
    return descriptor(6, 1, choice_domain.did, choice_domain.pasid, choice_iova, 0);
  endfunction

  // One step: the swept descriptor and a wait, the walk, then a walk after the wait
  task automatic choice_step(int kind, int delay, int current, int unmet, ref int extra);
    domain_t   d = choice_domain;
    request_t  r = domain_request(d, choice_iova);
    bit [51:0] address;
    bit [46:0] fetch;
    bit [46:0] anchor;
    int        waits = waits_done;
    int        first = taken_count;
    int        fetched = descriptors_fetched;
    int        reads = id_reads[0];

    // the first-level fill needs a cold first-level cache
    if (kind == CHOICE_FIRST_FILL)
      queue_descriptor(descriptor(6, 0, d.did, d.pasid));
    fetch = next_queue_beat();
    held_fetch[fetch] = 1;
    queue_descriptor(choice_descriptor(kind));
    queue_wait();
    ring();
    wait (descriptors_fetched == fetched + (kind == CHOICE_FIRST_FILL) && fetch_outstanding);

    if (kind == CHOICE_FIRST_PROBE) begin
      begin_change();
      choice_change(kind, 1 - current);
      accept_at_fetch(r, fetch, delay);
    end else begin
      if (kind == CHOICE_SECOND_PROBE)
        address = tables.fl_entry(d.fl_root, d.sl_root, choice_iova, 1);
      else
        address = tables.sl_entry(d.sl_root, {12'h0, choice_first_value[current][51:12], 12'h000}, 1);
      anchor = address[51:5];
      send(r);

      // the second-level read of the level-3 table address comes after the level-4 read
      while (kind == CHOICE_FIRST_FILL && !reads_of_beat(choice_first_entry[51:5]))
        @(posedge clk);
      held_beats[anchor] = 1;
      wait_read_issued(anchor, 0);
      begin_change();
      choice_change(kind, 1 - current);
      release_at_fetch(anchor, fetch, delay);
    end
    wait_waits(waits + 1);
    end_change();
    if (id_reads[0] - reads > unmet)
      extra++;

    send(r);
    wait_taken(first + 2);
    wait_quiet();
    if (taken_count != first + 2)
      fail($sformatf("choice stage, %s, fetch at %0d: %0d completions for two requests", choice_name(kind), delay,
                     taken_count - first));
  endtask

  task automatic choice_window(int kind, int first_delay, int last_delay);
    domain_t  d = choice_domain;
    request_t r = domain_request(d, choice_iova);
    int       current = 0;
    int       unmet;
    int       extra = 0;
    int       reads = id_reads[0];

    // read count of a walk that meets no descriptor
    if (kind == CHOICE_FIRST_FILL)
      send_descriptor(descriptor(6, 0, d.did, d.pasid));
    send(r);
    wait_quiet();
    unmet = id_reads[0] - reads;

    for (int delay = first_delay; delay <= last_delay; delay++) begin
      choice_step(kind, delay, current, unmet, extra);
      current = 1 - current;
    end

    // the first value back, and the caches warm with it
    if (current != 0) begin
      begin_change();
      choice_change(kind, 0);
      queue_descriptor(choice_descriptor(kind));
      drain_queue();
      end_change();
      send(r);
      wait_quiet();
    end
    note($sformatf("choice stage, %s: fetch released %0d to %0d cycles from the anchor, the walk read more than the %0d reads of an unmet walk in %0d steps",
                   choice_name(kind), first_delay, last_delay, unmet, extra));
    if (extra == 0)
      fail($sformatf("choice stage, %s: no step met the walk", choice_name(kind)));
  endtask

  // Sustained nested translations against a 16-cycle memory, caches warm
  task automatic choice_burst(domain_t d, output real interval);
    request_t measured[$];
    read_latency_min = 16;
    read_latency_max = 16;
    for (int i = 0; i < 32; i++)
      send(domain_request(d, path(1, 2, 3, i)));
    wait_quiet();
    for (int i = 0; i < 96; i++)
      measured.push_back(domain_request(d, path(1, 2, 3, (i * 13) % 32), 1, (i % 3) == 0));
    measure_interval(measured, 16, interval);
  endtask

  task automatic test_choice_stage();
    domain_t   burst;
    bit [63:0] other;
    bit [51:0] alternate;
    bit [51:0] gpa;
    real       rates[2];
    cycle_limit = 30000;
    start_unit(1, 1);
    set_stamp();
    burst = make_domain(16'h5100, 20'h9, 3, 16'h0051);
    for (int i = 0; i < 32; i++)
      map(burst, path(1, 2, 3, i));

    // nested domain, and the other value of each swapped entry
    set_stamp();
    choice_iova = path(0, 4, 2, 1);
    other = path(0, 4, 2, 2);
    choice_domain = make_domain(16'h5200, 20'h3, 3, 16'h0052);
    map(choice_domain, choice_iova);
    map(choice_domain, other);
    choice_first_entry = tables.fl_entry(choice_domain.fl_root, choice_domain.sl_root, choice_iova, 4);
    choice_first_value[0] = tables.read(choice_first_entry);
    alternate = tables.new_first_level_table(choice_domain.sl_root, 4);
    tables.fl_map(alternate, choice_domain.sl_root, choice_iova, data_gpa(choice_domain, other), 0,
                  FL_RW | FL_US | FL_A | FL_D);
    choice_first_value[1] = tables.read(tables.fl_entry(alternate, choice_domain.sl_root, choice_iova, 4));
    gpa = data_gpa(choice_domain, choice_iova);
    choice_second_entry = tables.sl_entry(choice_domain.sl_root, 64'(gpa), 2);
    choice_second_value[0] = tables.read(choice_second_entry);
    begin
      bit [51:0] leaf_table = tables.allocate(KIND_SECOND, 1);
      choice_second_value[1] = {12'h0, leaf_table[51:12], 12'h000} | SL_R | SL_W | SL_X;
      tables.write(choice_second_entry, choice_second_value[1]);
      tables.sl_map(choice_domain.sl_root, 64'(gpa), 52'h777_0005_2000, 0, SL_R | SL_W);
      tables.write(choice_second_entry, choice_second_value[0]);
    end

    // the windows run between two measurements of the rate
    for (int pass = 0; pass < 2; pass++) begin
      if (pass > 0) begin
        read_latency_min = 2;
        read_latency_max = 2;
        send(domain_request(choice_domain, choice_iova));
        wait_quiet();
        for (int kind = 0; kind < 3; kind++)
          choice_window(kind, kind == CHOICE_FIRST_PROBE ? -3 : -2, 8);

        // every slot still takes a walk
        occupy_slots(slots);
        free_slots();
      end
      choice_burst(burst, rates[pass]);
    end
    note($sformatf("choice stage: %0.2f cycles between completions before the windows, %0.2f after", rates[0],
                   rates[1]));
    if (rates[1] > rates[0] + 0.25)
      fail($sformatf("choice stage: %0.2f cycles between completions after the windows, %0.2f before", rates[1],
                     rates[0]));
  endtask

  // ==========================================================================
  // STALE WRITE
  // ==========================================================================

  // A descriptor that matches a walk is released in each cycle of a window
  // around the walk's Accessed or Dirty write, anchored on the return of its
  // exclusive read. Just before the release the testbench changes the leaf, as
  // software would before it invalidates, so a flag write that reaches the
  // leaf after the change fails its exclusive access or is caught by the flag
  // write checks. The mark drops a write that its port has not taken, and a
  // slot whose write was taken waits for the B response before it restarts.
  localparam int STALE_READY = 0;              // AWREADY and WREADY high
  localparam int STALE_AW_HELD = 1;            // the taken write waits for AWREADY
  localparam int STALE_W_HELD = 2;             // AW goes, the data waits for WREADY
  localparam int STALE_BUFFER_FULL = 3;        // two writes of other slots fill the AW buffer first
  localparam int STALE_HOLD = 20;              // cycles that a ready stays low after the later release
  localparam int STALE_REOPEN = 10;            // cycle of AWREADY after the exclusive read, buffer full
  localparam int STALE_RESPONSE = 32;          // B latency while a step runs

  localparam int CHANGE_NONE = -1;
  localparam int CHANGE_ABSENT = 0;            // leaf cleared to not present
  localparam int CHANGE_REMAP = 1;             // leaf pointed at another page, A and D clear

  domain_t stale_domain;
  domain_t filler_domain;
  int      stale_pages;                        // leaves used so far, one per walk

  function automatic string hold_name(int kind);
    case (kind)
      STALE_READY:   return "ready";
      STALE_AW_HELD: return "AWREADY held";
      STALE_W_HELD:  return "WREADY held";
      default:       return "AW buffer full";
    endcase
  endfunction

  function automatic bit [63:0] remapped_entry(bit [63:0] iova);
    return {12'h0, 12'h777, iova[39:12], 12'h000} | FL_P | FL_RW | FL_US;
  endfunction

  // A fresh leaf with A clear in a beat of its own, and a flagged neighbour whose
  // walk warms the caches for its table
  task automatic stale_leaf(output request_t r, output bit [51:0] leaf);
    domain_t   d = stale_domain;
    bit [63:0] iova = path(0, 4, 2 + stale_pages / 100, 4 * (stale_pages % 100));
    set_stamp();
    map(d, iova, 0, 0, FL_RW | FL_US);
    map(d, iova + 64'h1000);
    send(domain_request(d, iova + 64'h1000));
    wait_quiet();
    leaf = leaf_entry(d, iova, 1);
    r = domain_request(d, iova, 1, stale_pages % 2);
    stale_pages++;
  endtask

  // Table change and the exclusive monitors that it breaks
  function automatic void change_leaf(bit [51:0] leaf, bit [63:0] iova, int change);
    begin_change();
    tables.write(leaf, change == CHANGE_ABSENT ? 64'h0 : remapped_entry(iova));
    break_monitors(leaf[51:5]);
  endfunction

  function automatic request_t filler_request(int lane);
    bit [63:0] iova = path(0, 5, 2 + stale_pages / 60, 8 * (stale_pages % 60) + 4 * lane);
    set_stamp();
    map(filler_domain, iova, 0, 0, FL_RW | FL_US);
    return domain_request(filler_domain, iova);
  endfunction

  function automatic int own_writes(int from);
    int count = 0;
    for (int i = from; i < slot_write_ids.size(); i++)
      if (slot_write_ids[i] == 0)
        count++;
    return count;
  endfunction

  task automatic hold_exclusive_read(bit [46:0] beat);
    longint start = cycle;
    bit     issued = 0;
    while (!issued) begin
      @(posedge clk);
      foreach (reads[i])
        if (reads[i].address[51:5] == beat && reads[i].id == 0 && reads[i].lock)
          issued = 1;
      if (cycle - start > 3000) begin
        fail($sformatf("slot 0 never made the exclusive read of %013h", {beat, 5'b0}));
        break;
      end
    end
    held_beats[beat] = 1;
    wait_cycles(read_latency_max + 2);
  endtask

  // Release the exclusive read in cycle "at", change the leaf and release the
  // fetch in cycle at + delay, and raise a held ready STALE_HOLD cycles after
  // the later of the two. With the AW buffer full, AWREADY rises at a fixed
  // cycle instead, so that the sweep also puts the mark in the cycle before
  // the buffer frees, while the slot is still chosen.
  task automatic release_around_write(request_t r, bit [51:0] leaf, bit [46:0] fetch, int delay, int kind,
                                      int change, output longint returned);
    bit [46:0] anchor = leaf[51:5];
    longint    at = cycle + 1 + (delay < 0 ? -delay : 0);
    longint    open = kind == STALE_BUFFER_FULL ? at + STALE_REOPEN :
                      at + (delay > 0 ? delay : 0) + (kind == STALE_READY ? 0 : STALE_HOLD);
    longint    freed = at + (delay > 2 ? delay : 2);
    longint    last = open > freed ? open : freed;
    returned = -1;
    while (cycle < last) begin
      if (cycle + 1 == at)
        held_beats.delete(anchor);
      if (cycle + 1 == at + delay && change != CHANGE_NONE) begin
        change_leaf(leaf, r.iova, change);
        release_fetch(fetch);
      end
      if (cycle + 1 == open) begin
        aw_mode = MODE_ALWAYS;
        w_mode = MODE_ALWAYS;
      end
      @(posedge clk);
      if (returned < 0 && beat_returned.exists(anchor) && beat_returned[anchor] >= at)
        returned = beat_returned[anchor];
    end
  endtask

  // One step: the walk, with the table change, the matching descriptor and a
  // wait behind it
  task automatic stale_write_step(int kind, int delay, int change, int unmet, ref int met, ref int low,
                                  ref int high);
    request_t  r;
    bit [51:0] leaf;
    bit [46:0] fetch;
    bit [63:0] entry;
    longint    returned;
    string     what;
    int        first = taken_count;
    int        requests = 2;
    int        waits = waits_done;
    int        failed = flag_write_failures;
    int        writes_from;
    int        reads;
    int        writes;
    int        position;
    int        offset;
    int        beats[3];

    stale_leaf(r, leaf);
    fetch = next_queue_beat();
    held_fetch[fetch] = 1;
    queue_descriptor(descriptor(6, 1, stale_domain.did, stale_domain.pasid, r.iova, 0));
    queue_wait();
    ring();
    wait (fetch_outstanding);
    position = descriptors.size();

    beats = '{aw_beats, w_beats, b_beats};
    reads = id_reads[0];
    writes_from = slot_write_ids.size();
    if (kind == STALE_AW_HELD || kind == STALE_BUFFER_FULL)
      aw_mode = MODE_HOLD;
    if (kind == STALE_W_HELD)
      w_mode = MODE_HOLD;
    send(r);
    if (kind == STALE_BUFFER_FULL) begin
      send(filler_request(0));
      send(filler_request(1));
      requests += 2;
    end
    hold_exclusive_read(leaf[51:5]);

    // the AW buffer takes two writes, whose data go out at once
    if (kind == STALE_BUFFER_FULL) begin
      longint start = cycle;
      while (w_beats < beats[1] + 2 && cycle - start < 2000)
        @(posedge clk);
      if (w_beats < beats[1] + 2)
        fail("stale write: the writes of slots 1 and 2 never reached the AW buffer");
      wait_cycles(4);
    end

    release_around_write(r, leaf, fetch, delay, kind, change, returned);
    wait_waits(waits + 1);
    reads = id_reads[0] - reads;
    writes = own_writes(writes_from);
    if (reads > unmet || writes > 1)
      met++;
    if (descriptors.size() > position && returned >= 0) begin
      offset = int'(descriptors[position].fetched - returned);
      low = offset < low ? offset : low;
      high = offset > high ? offset : high;
    end

    wait_taken(first + requests);
    wait_quiet();
    end_change();
    what = $sformatf("stale write, %s, %s, fetch at %0d", hold_name(kind),
                     change == CHANGE_ABSENT ? "leaf cleared" : "leaf remapped", delay);
    if (taken_count != first + requests)
      fail($sformatf("%s: %0d completions for %0d requests", what, taken_count - first, requests));
    if (aw_beats - beats[0] != b_beats - beats[2] || w_beats - beats[1] != b_beats - beats[2])
      fail($sformatf("%s: %0d AW and %0d W transfers against %0d B responses", what, aw_beats - beats[0],
                     w_beats - beats[1], b_beats - beats[2]));

    // Only the write in flight at the change can fail, because the restarted
    // walk reads the entry again before it writes.
    if (flag_write_failures - failed > 1)
      fail($sformatf("%s: %0d exclusive writes failed after one table change", what,
                     flag_write_failures - failed));

    // nothing but the walk's own flags over the changed leaf
    entry = memory.read(leaf);
    if (change == CHANGE_ABSENT && entry != 0)
      fail($sformatf("%s: cleared leaf at %013h holds %016h", what, leaf, entry));
    if (change == CHANGE_REMAP && (entry & ~(FL_A | FL_D)) != remapped_entry(r.iova))
      fail($sformatf("%s: remapped leaf at %013h holds %016h, written as %016h", what, leaf, entry,
                     remapped_entry(r.iova)));
    if (change == CHANGE_REMAP && writes == 0)
      fail($sformatf("%s: slot 0 never wrote the flags of %016h", what, r.iova));
  endtask

  // Reads of a walk that meets no descriptor, and cycles from its exclusive read to its B response
  task automatic stale_write_unmet(output int unmet, output int response);
    request_t  r;
    bit [51:0] leaf;
    longint    returned;
    int        reads;
    int        responses;
    stale_leaf(r, leaf);
    reads = id_reads[0];
    responses = b_beats;
    send(r);
    hold_exclusive_read(leaf[51:5]);
    release_around_write(r, leaf, '0, 0, STALE_READY, CHANGE_NONE, returned);
    while (b_beats == responses && cycle - returned < 2000)
      @(posedge clk);
    response = int'(cycle - returned);
    wait_quiet();
    unmet = id_reads[0] - reads;
  endtask

  // The sweep runs with slow B responses, so a slot that restarts before the
  // response to its write reads with the write still open.
  task automatic test_write_stale();
    int unmet;
    int response;
    int steps = 0;
    int total = 0;
    int failed;
    cycle_limit = 60000;
    read_latency_min = 2;
    read_latency_max = 2;
    start_unit(1, 1);
    set_stamp();
    stale_domain = make_domain(16'h7310, 20'h31, 1, 16'h0731);
    filler_domain = make_domain(16'h7311, 20'h32, 1, 16'h0732);
    stale_pages = 0;
    stale_write_unmet(unmet, response);
    note($sformatf("stale write: an unmet walk makes %0d reads, B response %0d cycles after its exclusive read",
                   unmet, response));

    failed = flag_write_failures;
    write_latency_min = STALE_RESPONSE;
    write_latency_max = STALE_RESPONSE;
    for (int kind = STALE_READY; kind <= STALE_BUFFER_FULL; kind++) begin
      int met = 0;
      int low = 1000;
      int high = -1000;
      for (int delay = -4; delay <= response + 6; delay++) begin
        stale_write_step(kind, delay, (kind + delay + 8) % 2, unmet, met, low, high);
        steps++;
      end
      total += met;
      note($sformatf("stale write, %s: fetch returned %0d to %0d cycles from the exclusive read, %0d of %0d steps met the walk",
                     hold_name(kind), low, high, met, response + 11));
      if (met == 0)
        fail($sformatf("stale write, %s: no step met the walk", hold_name(kind)));
    end
    write_latency_min = 2;
    write_latency_max = 2;

    // a wait behind the sweep
    drain_queue();
    note($sformatf("stale write: %0d steps, %0d met the walk, %0d flag writes, %0d failed after a change, %0d stray B responses",
                   steps, total, flag_writes, flag_write_failures - failed, stray_responses));
  endtask

  // ==========================================================================
  // FAST MEMORY
  // ==========================================================================

  // Every read answers in the first cycle after its AR handshake and ARREADY
  // stays high, so a beat comes as soon after its push as AXI allows. Context
  // and PASID misses, paging reads and descriptor fetches are mixed, first one
  // walk at a time and then in bursts with flushes between them.
  task automatic fast_traffic(int round);
    domain_t domains[$];
    int      first = taken_count;
    int      sent = 0;
    set_stamp();
    for (int k = 0; k < 6; k++) begin
      domains.push_back(make_domain({8'h62 + 8'(round), 8'(k * 41)}, 20'(k * 3 + 1), k % 4 + 1,
                                    16'h0620 + 16'(round * 8 + k)));
      for (int p = 0; p < 6; p++)
        map(domains[k], path(0, 1, k, p));
    end

    // one walk at a time, so each beat meets an empty read buffer
    foreach (domains[k])
      for (int p = 0; p < 2; p++) begin
        send(domain_request(domains[k], path(0, 1, k, p), 1, p));
        sent++;
        wait_taken(first + sent);
      end

    for (int burst = 0; burst < 3; burst++) begin
      for (int i = 0; i < 24; i++) begin
        int k = $urandom_range(domains.size() - 1);
        send(domain_request(domains[k], path(0, 1, k, $urandom_range(5)), 1, $urandom_range(1)));
      end
      sent += 24;
      queue_descriptor(descriptor(4, 1));
      queue_descriptor(descriptor(burst == 1 ? 1 : 7, 1, domains[burst].did, domains[burst].pasid));
      queue_descriptor(descriptor(3, 0, domains[0].sid, domains[0].pasid, 64'h0000_0000_0123_4000));
      queue_descriptor(descriptor(2, 2, domains[burst].did));
      queue_wait();
      ring();
      wait_taken(first + sent);
      wait_quiet();
    end
  endtask

  task automatic test_fast_memory();
    string classes[4] = '{"root or directory", "context or PASID", "paging", "descriptor"};
    cycle_limit = 20000;
    read_latency_min = 1;
    read_latency_max = 1;
    start_unit(1, 1);
    for (int round = 0; round < 2; round++) begin
      int    earlier[4] = prompt_beats;
      string order = "in order";
      if (round > 0)
        order = "reordered";
      read_reorder = round;
      fast_traffic(round);
      note($sformatf("fast memory, %s: beats in the cycle after their AR handshake: %0d root or directory, %0d context or PASID, %0d paging, %0d descriptor",
                     order, prompt_beats[0] - earlier[0], prompt_beats[1] - earlier[1], prompt_beats[2] - earlier[2],
                     prompt_beats[3] - earlier[3]));
      foreach (classes[c])
        if (prompt_beats[c] == earlier[c])
          fail($sformatf("fast memory, %s: no %s beat came in the cycle after its AR handshake", order, classes[c]));
    end
  endtask

  // ==========================================================================
  // FILL SETS
  // ==========================================================================

  // Two walks miss on different keys of one set, and memory returns the beats
  // that they fill from back to back. The set has a free way for each, so
  // later walks of both keys must hit.
  typedef struct {
    string     what;
    request_t  warm;
    request_t  walks[2];
    bit [51:0] entries[2];
    request_t  checks[2];
    int        paging;                         // reads of a walk that hits, -1 for any
  } set_pair_t;

  task automatic fill_set_pair(set_pair_t c);
    bit [46:0] beats[2];
    int        spacing;
    expect_reads($sformatf("%s: warm walk", c.what), c.warm, -1, -1);
    foreach (c.entries[i]) begin
      beats[i] = c.entries[i][51:5];
      held_beats[beats[i]] = 1;
      beat_returned.delete(beats[i]);
    end
    send(c.walks[0]);
    send(c.walks[1]);
    foreach (beats[i])
      wait_read_issued(beats[i], i);
    wait_cycles(4);
    held_beats.delete(beats[0]);
    held_beats.delete(beats[1]);
    wait_quiet();
    spacing = int'(beat_returned[beats[1]] - beat_returned[beats[0]]);
    if (spacing != 1 && spacing != -1)
      fail($sformatf("%s: held beats returned %0d cycles apart", c.what, spacing));
    foreach (c.checks[i])
      expect_reads($sformatf("%s: walk of source ID %04h PASID %0h at %016h", c.what, c.checks[i].sid,
                             c.checks[i].pasid, c.checks[i].iova), c.checks[i], c.paging, 0);
  endtask

  task automatic test_fill_sets();
    set_pair_t cases[$];
    bit [63:0] pages[2] = '{path(0, 1, 5, 0), path(0, 2, 5, 0)};
    cycle_limit = 20000;
    read_latency_min = 4;
    read_latency_max = 4;
    start_unit();
    set_stamp();

    // context cache: source IDs 6A33 and 6B33 share set 33
    // PASID cache: PASIDs 45 and 1045 of source ID 6C55 share a set, and the context entry is warm
    for (int cache = 0; cache < 2; cache++) begin
      set_pair_t c;
      domain_t   pair[2];
      pair[0] = make_domain(cache ? 16'h6C55 : 16'h6A33, cache ? 20'h00045 : 20'h1, 2, 16'h06A3 + 16'(cache * 2));
      pair[1] = make_domain(cache ? 16'h6C55 : 16'h6B33, cache ? 20'h01045 : 20'h1, 2, 16'h06A4 + 16'(cache * 2));
      c.what = cache ? "PASID entries of one set" : "context entries of one set";
      c.paging = -1;
      foreach (pair[i]) begin
        map(pair[i], pages[0]);
        map(pair[i], pages[0] + 64'h1000);
        c.walks[i] = domain_request(pair[i], pages[0]);
        c.checks[i] = domain_request(pair[i], pages[0] + 64'h1000);
        c.entries[i] = cache ? tables.pasid_entry_address(pair[i].sid, pair[i].pasid)
                             : tables.context_entry_address(pair[i].sid);
      end
      c.warm = make_request(cache ? 16'h6C55 : 16'h6A00, 1, 20'h00002, pages[0]);
      cases.push_back(c);
    end

    // paging caches: level-2 entries of IOVA bits 29:21 equal to 5 share a set, and the
    // context, PASID and level-4 entries are warm
    for (int pgtt = 1; pgtt <= 2; pgtt++) begin
      set_pair_t c;
      domain_t   d = make_domain(16'h6D00 + 16'(pgtt), 20'h1, pgtt, 16'h06D0 + 16'(pgtt));
      c.what = pgtt == 1 ? "first-level entries of one set" : "second-level entries of one set";
      c.paging = 1;
      map(d, path(0, 3, 0, 0));
      c.warm = domain_request(d, path(0, 3, 0, 0));
      foreach (pages[i]) begin
        map(d, pages[i]);
        map(d, pages[i] + 64'h1000);
        c.walks[i] = domain_request(d, pages[i]);
        c.checks[i] = domain_request(d, pages[i] + 64'h1000);
        c.entries[i] = pgtt == 1 ? tables.fl_entry(d.fl_root, 0, pages[i], 2) : tables.sl_entry(d.sl_root, pages[i], 2);
      end
      cases.push_back(c);
    end

    foreach (cases[i])
      fill_set_pair(cases[i]);
  endtask

  task automatic run_test(string name);
    note($sformatf("test %s", name));
    case (name)
      "workload":          test_workload();
      "faults":            test_faults();
      "invalidate":        test_invalidate();
      "storm":             test_storm();
      "page_requests":     test_page_requests();
      "errors":            test_errors();
      "dirty":             test_dirty();
      "sets":              test_sets();
      "backpressure":      test_backpressure();
      "core_reset":        test_core_reset();
      "apb_reset":         test_apb_reset();
      "large_pages":       test_large_pages();
      "leaf_reads":        test_leaf_reads();
      "choice_stage":      test_choice_stage();
      "fast_memory":       test_fast_memory();
      "fill_sets":         test_fill_sets();
      "write_stale":       test_write_stale();
      "pasid_granularity": test_pasid_granularity();
      "page_write_errors": test_page_write_errors();
      default:             fail($sformatf("no test named %s", name));
    endcase
    wait_quiet();
    note($sformatf("%0d requests, %0d completions, %0d page requests, %0d descriptors, %0d waits",
                   accepted_count, taken_count, prq_accepted, descriptors_fetched, waits_done));
  endtask

  // Settings that tests change, as declared
  function automatic void bench_defaults();
    cpl_mode = MODE_ALWAYS;
    inv_mode = MODE_ALWAYS;
    ar_mode = MODE_ALWAYS;
    aw_mode = MODE_ALWAYS;
    w_mode = MODE_ALWAYS;
    read_latency_min = 16;
    read_latency_max = 16;
    read_reorder = 0;
    write_latency_min = 2;
    write_latency_max = 2;
    done_delay_max = 0;
    done_hold = 0;
    ready_percent = 70;
    latency_limit = 0;
    exclusive_support = 1;
    model.exclusive_monitor = 1;
    held_ids = 0;
    apb_checks_on = 1;
    irq_check_on = 1;
  endfunction

  function automatic void split_names(string text, ref string names[$]);
    int from = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  // A run may name several tests, separated by commas. Each test after the
  // first starts from a reset of both domains and the declared settings.
  initial begin
    int    seed = 1;
    string names[$];
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed))
      ;
    void'($urandom(seed));
    split_names(test_name, names);
    power_on();
    foreach (names[i]) begin
      if (i > 0) begin
        power_on();
        bench_defaults();
        test_start = cycle;
      end
      run_test(names[i]);
    end
    wait_cycles(20);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
