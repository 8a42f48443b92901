// Scalable-mode IOMMU translation unit for one root-complex stack.
module iommu
    import iommu_pkg::*;
(
    // CLOCKS AND RESETS
    input  logic         clk,
    input  logic         pclk,
    input  logic         rst_n,
    input  logic         presetn,

    // TRANSLATION REQUESTS
    input  logic         rc_req_valid,
    output logic         rc_req_ready,
    input  logic [15:0]  rc_req_sid,
    input  logic         rc_req_pasid_valid,
    input  logic [19:0]  rc_req_pasid,
    input  logic [63:0]  rc_req_iova,
    input  logic         rc_req_read,
    input  logic         rc_req_write,
    input  logic         rc_req_exec,
    input  logic         rc_req_priv,
    input  logic [7:0]   rc_req_tag,

    // COMPLETIONS
    output logic         rc_cpl_valid,
    input  logic         rc_cpl_ready,
    output logic [7:0]   rc_cpl_tag,
    output logic [39:0]  rc_cpl_page,
    output logic         rc_cpl_read,
    output logic         rc_cpl_write,
    output logic         rc_cpl_exec,
    output logic [1:0]   rc_cpl_size,
    output logic         rc_cpl_fault,
    output logic [7:0]   rc_cpl_fault_reason,
    output logic [15:0]  rc_cpl_did,
    output logic         rc_cpl_nested,

    // PAGE REQUESTS
    input  logic         rc_prq_valid,
    output logic         rc_prq_ready,
    input  logic [15:0]  rc_prq_sid,
    input  logic         rc_prq_pasid_valid,
    input  logic [19:0]  rc_prq_pasid,
    input  logic [51:0]  rc_prq_addr,
    input  logic         rc_prq_read,
    input  logic         rc_prq_write,
    input  logic         rc_prq_exec,
    input  logic         rc_prq_priv,
    input  logic         rc_prq_last,
    input  logic [8:0]   rc_prq_group,

    // FORWARDED INVALIDATIONS
    output logic         rc_inv_valid,
    input  logic         rc_inv_ready,
    output logic [127:0] rc_inv_desc,
    input  logic         rc_inv_done,

    // AXI READ
    output logic         axi_arvalid,
    input  logic         axi_arready,
    output logic [51:0]  axi_araddr,
    output logic [4:0]   axi_arid,
    output logic         axi_arlock,
    input  logic         axi_rvalid,
    output logic         axi_rready,
    input  logic [4:0]   axi_rid,
    input  logic [255:0] axi_rdata,
    input  logic [1:0]   axi_rresp,

    // AXI WRITE
    output logic         axi_awvalid,
    input  logic         axi_awready,
    output logic [51:0]  axi_awaddr,
    output logic [4:0]   axi_awid,
    output logic         axi_awlock,
    output logic         axi_wvalid,
    input  logic         axi_wready,
    output logic [255:0] axi_wdata,
    output logic [31:0]  axi_wstrb,
    input  logic         axi_bvalid,
    output logic         axi_bready,
    input  logic [4:0]   axi_bid,
    input  logic [1:0]   axi_bresp,

    // APB
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic [11:0]  apb_paddr,
    input  logic         apb_pwrite,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    output logic         irq,

    // SCAN
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // RESETS
    logic core_reset_n;
    logic apb_reset_n;
    logic reset;
    logic preset;

    synchronizer u_core_reset_sync (
        .clk      (clk),
        .data_in  (rst_n),
        .data_out (core_reset_n)
    );

    synchronizer u_apb_reset_sync (
        .clk      (pclk),
        .data_in  (presetn),
        .data_out (apb_reset_n)
    );

    assign reset = ~core_reset_n;
    assign preset = ~apb_reset_n;

    // INTERNAL BUSES
    logic                                            phase;
    logic                                            lookup_hold;
    logic                                            translation_enable;
    logic [39:0]                                     root_table_pointer;
    logic [3:0][GENERATION_BITS-1:0]                 generation;

    logic                                            allocate_valid;
    logic [SLOT_BITS-1:0]                            allocate_slot;
    logic                                            allocate_translate;
    request_t                                        allocate_request;
    logic                                            lookup_grant_valid;
    logic [SLOT_BITS-1:0]                            lookup_grant_slot;
    logic                                            lookup_valid;
    logic [15:0]                                     lookup_sid;
    logic [19:0]                                     lookup_pasid;
    logic [SLOT_BITS-1:0]                            lookup_due_slot;

    logic [WALK_SLOTS-1:0]                           slot_lookup_request;
    logic [WALK_SLOTS-1:0]                           slot_read_request;
    logic [WALK_SLOTS-1:0]                           slot_read_grant;
    logic [WALK_SLOTS-1:0]                           slot_write_request;
    logic [WALK_SLOTS-1:0]                           slot_write_grant;
    logic [WALK_SLOTS-1:0]                           first_probe_request;
    logic [WALK_SLOTS-1:0]                           first_probe_grant;
    logic [WALK_SLOTS-1:0]                           second_probe_request;
    logic [WALK_SLOTS-1:0]                           second_probe_grant;
    logic [WALK_SLOTS-1:0]                           first_fill_request;
    logic [WALK_SLOTS-1:0]                           first_fill_grant;
    logic [WALK_SLOTS-1:0]                           second_fill_request;
    logic [WALK_SLOTS-1:0]                           second_fill_grant;
    logic [WALK_SLOTS-1:0]                           completion_request;
    logic [WALK_SLOTS-1:0]                           completion_grant;
    logic                                            release_valid;
    logic [SLOT_BITS-1:0]                            release_slot;
    logic [WALK_SLOTS-1:0]                           occupied;
    logic [WALK_SLOTS-1:0]                           busy;
    logic [WALK_SLOTS-1:0]                           produced;
    logic [WALK_SLOTS-1:0]                           restarted_twice;

    // Choices of the slot bus destinations and the buses they select
    logic [WALK_SLOTS-1:0]                           restart_choice;
    lookup_key_t                                     restart_key;
    logic [WALK_SLOTS-1:0]                           beat_choice;
    entry_key_t                                      beat_key;
    logic [WALK_SLOTS-1:0]                           read_choice;
    read_access_t                                    read_access;
    logic [WALK_SLOTS-1:0]                           write_choice;
    write_access_t                                   write_access;
    logic                                            first_probe_ready;
    logic [SLOT_BITS-1:0]                            first_probe_slot;
    logic                                            first_probe_take;
    logic                                            first_fill_ready;
    logic                                            first_fill_take;
    logic                                            second_probe_ready;
    logic [SLOT_BITS-1:0]                            second_probe_slot;
    logic                                            second_probe_take;
    logic                                            second_fill_ready;
    logic                                            second_fill_take;
    logic [WALK_SLOTS-1:0]                           first_probe_choice;
    first_probe_t                                    first_probe;
    logic [WALK_SLOTS-1:0]                           first_fill_choice;
    first_fill_t                                     first_fill;
    logic [WALK_SLOTS-1:0]                           second_probe_choice;
    second_probe_t                                   second_probe;
    logic [WALK_SLOTS-1:0]                           second_fill_choice;
    second_fill_t                                    second_fill;
    logic [WALK_SLOTS-1:0]                           completion_choice;
    completion_t                                     chosen_completion;

    entry_result_t                                   entry_result;
    read_lane_t                                      read_lane;
    write_response_t                                 write_response;
    probe_result_t                                   first_result;
    probe_result_t                                   second_result;
    invalidation_t                                   invalidation;

    logic                                            context_result_due;
    logic                                            context_hit;
    context_entry_t                                  context_entry;
    logic                                            pasid_result_due;
    logic                                            pasid_hit;
    pasid_entry_t                                    pasid_entry;
    logic                                            context_fill_valid;
    logic [15:0]                                     context_fill_sid;
    context_entry_t                                  context_fill_entry;
    logic [GENERATION_BITS-1:0]                      context_fill_generation;
    logic                                            context_fill_ready;
    logic                                            pasid_fill_valid;
    logic [15:0]                                     pasid_fill_sid;
    logic [19:0]                                     pasid_fill_pasid;
    pasid_entry_t                                    pasid_fill_entry;
    logic [GENERATION_BITS-1:0]                      pasid_fill_generation;
    logic                                            pasid_fill_ready;
    logic                                            flush_context;
    logic                                            flush_pasid;
    logic                                            flush_first;
    logic                                            flush_second;

    logic                                            beat_valid;
    logic [SLOT_BITS-1:0]                            beat_slot;
    logic                                            beat_pasid;
    logic [191:0]                                    beat_data;
    logic [1:0]                                      beat_response;
    logic                                            beat_take;
    logic                                            fetch_request;
    logic [51:5]                                     fetch_address;
    logic                                            fetch_grant;
    logic                                            fetch_valid;
    logic [127:0]                                    fetch_data;
    logic [1:0]                                      fetch_response;
    logic                                            page_write_request;
    logic [51:5]                                     page_write_address;
    logic [255:0]                                    page_write_data;
    logic                                            page_write_grant;
    logic                                            page_write_done;
    logic                                            status_write_request;
    logic [51:2]                                     status_write_address;
    logic [31:0]                                     status_write_data;
    logic                                            status_write_grant;
    logic                                            status_write_done;
    logic [1:0]                                      done_response;
    logic                                            group_request;
    logic [127:0]                                    group_descriptor;
    logic                                            group_grant;

    logic                                            queue_enable;
    logic                                            queue_error;
    logic [51:12]                                    queue_base;
    logic                                            queue_wide;
    logic [2:0]                                      queue_size;
    logic [18:5]                                     queue_tail;
    logic [18:5]                                     queue_head;
    logic                                            set_queue_error;
    logic                                            set_status_error;
    logic                                            set_wait_complete;
    logic [51:12]                                    page_queue_base;
    logic [2:0]                                      page_queue_size;
    logic [18:5]                                     page_queue_head;
    logic [18:5]                                     page_queue_tail;
    logic                                            set_page_pending;
    logic                                            set_page_overflow;
    logic                                            set_page_write_error;
    logic                                            interrupt_level;

    logic                                            bridge_request;
    logic [11:0]                                     bridge_address;
    logic                                            bridge_write;
    logic [31:0]                                     bridge_write_data;
    logic                                            core_acknowledge;
    logic [31:0]                                     core_read_data;
    logic                                            core_error;
    logic                                            core_active;

    // Flop outputs of the port valid and ready signals, before reset gating
    logic                                            request_ready;
    logic                                            page_ready;
    logic                                            completion_valid;
    logic                                            forward_valid;
    logic                                            read_address_valid;
    logic                                            write_address_valid;
    logic                                            write_data_valid;
    logic                                            read_data_ready;
    logic                                            write_response_ready;
    logic                                            bridge_ready;

    // REQUEST INTAKE
    request_t port_request;

    assign port_request.sid = rc_req_sid;
    assign port_request.pasid_valid = rc_req_pasid_valid;
    assign port_request.pasid = rc_req_pasid;
    assign port_request.iova = rc_req_iova[63:12];
    assign port_request.read = rc_req_read;
    assign port_request.write = rc_req_write;
    assign port_request.exec = rc_req_exec;
    assign port_request.priv = rc_req_priv;
    assign port_request.tag = rc_req_tag;

    request_intake u_request_intake (
        .clk                (clk),
        .reset              (reset),
        .phase              (phase),
        .hold               (lookup_hold),
        .translation_enable (translation_enable),
        .port_valid         (rc_req_valid),
        .port_ready         (request_ready),
        .port_request       (port_request),
        .occupied           (occupied),
        .release_valid      (release_valid),
        .release_slot       (release_slot),
        .lookup_request     (slot_lookup_request),
        .restart_choice     (restart_choice),
        .restart_key        (restart_key),
        .allocate_valid     (allocate_valid),
        .allocate_slot      (allocate_slot),
        .allocate_translate (allocate_translate),
        .allocate_request   (allocate_request),
        .lookup_grant_valid (lookup_grant_valid),
        .lookup_grant_slot  (lookup_grant_slot),
        .lookup_valid       (lookup_valid),
        .lookup_sid         (lookup_sid),
        .lookup_pasid       (lookup_pasid),
        .due_slot           (lookup_due_slot)
    );

    // CONTEXT AND PASID CACHES
    context_cache u_context_cache (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .phase           (phase),
        .lookup_valid    (lookup_valid),
        .lookup_sid      (lookup_sid),
        .result_due      (context_result_due),
        .due_hit         (context_hit),
        .due_entry       (context_entry),
        .fill_valid      (context_fill_valid),
        .fill_sid        (context_fill_sid),
        .fill_entry      (context_fill_entry),
        .fill_generation (context_fill_generation),
        .fill_ready      (context_fill_ready),
        .flush           (flush_context),
        .generation      (generation[GENERATION_CONTEXT])
    );

    pasid_cache u_pasid_cache (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .phase           (phase),
        .lookup_valid    (lookup_valid),
        .lookup_sid      (lookup_sid),
        .lookup_pasid    (lookup_pasid),
        .result_due      (pasid_result_due),
        .due_hit         (pasid_hit),
        .due_entry       (pasid_entry),
        .fill_valid      (pasid_fill_valid),
        .fill_sid        (pasid_fill_sid),
        .fill_pasid      (pasid_fill_pasid),
        .fill_entry      (pasid_fill_entry),
        .fill_generation (pasid_fill_generation),
        .fill_ready      (pasid_fill_ready),
        .flush           (flush_pasid),
        .generation      (generation[GENERATION_PASID])
    );

    entry_fill u_entry_fill (
        .clk                     (clk),
        .reset                   (reset),
        .scan_en                 (scan_en),
        .phase                   (phase),
        .beat_valid              (beat_valid),
        .beat_slot               (beat_slot),
        .beat_pasid              (beat_pasid),
        .beat_data               (beat_data),
        .beat_response           (beat_response),
        .beat_take               (beat_take),
        .beat_key                (beat_key),
        .lookup_due              (context_result_due & pasid_result_due),
        .lookup_slot             (lookup_due_slot),
        .context_hit             (context_hit),
        .context_entry           (context_entry),
        .pasid_hit               (pasid_hit),
        .pasid_entry             (pasid_entry),
        .entry_result            (entry_result),
        .context_fill_valid      (context_fill_valid),
        .context_fill_sid        (context_fill_sid),
        .context_fill_entry      (context_fill_entry),
        .context_fill_generation (context_fill_generation),
        .context_fill_ready      (context_fill_ready),
        .pasid_fill_valid        (pasid_fill_valid),
        .pasid_fill_sid          (pasid_fill_sid),
        .pasid_fill_pasid        (pasid_fill_pasid),
        .pasid_fill_entry        (pasid_fill_entry),
        .pasid_fill_generation   (pasid_fill_generation),
        .pasid_fill_ready        (pasid_fill_ready)
    );

    // PAGING-CACHE ARBITERS
    // The four arbiters keep their own module, and placement holds them at
    // mid-height of the slot column. Each registers its choice, so a chain
    // starts from a flop beside its slot.
    slot_arbiter #(
        .REGISTERED (1'b1)
    ) u_first_probe_arbiter (
        .clk     (clk),
        .reset   (reset),
        .request (first_probe_request),
        .ready   (first_probe_ready),
        .choice  (first_probe_choice),
        .take    (first_probe_take)
    );

    assign first_probe_grant = first_probe_take ? first_probe_choice : '0;

    slot_arbiter #(
        .REGISTERED (1'b1)
    ) u_first_fill_arbiter (
        .clk     (clk),
        .reset   (reset),
        .request (first_fill_request),
        .ready   (first_fill_ready),
        .choice  (first_fill_choice),
        .take    (first_fill_take)
    );

    assign first_fill_grant = first_fill_take ? first_fill_choice : '0;

    slot_arbiter #(
        .REGISTERED (1'b1)
    ) u_second_probe_arbiter (
        .clk     (clk),
        .reset   (reset),
        .request (second_probe_request),
        .ready   (second_probe_ready),
        .choice  (second_probe_choice),
        .take    (second_probe_take)
    );

    assign second_probe_grant = second_probe_take ? second_probe_choice : '0;

    slot_arbiter #(
        .REGISTERED (1'b1)
    ) u_second_fill_arbiter (
        .clk     (clk),
        .reset   (reset),
        .request (second_fill_request),
        .ready   (second_fill_ready),
        .choice  (second_fill_choice),
        .take    (second_fill_take)
    );

    assign second_fill_grant = second_fill_take ? second_fill_choice : '0;

    assign first_probe_slot = slot_index(first_probe_choice);
    assign second_probe_slot = slot_index(second_probe_choice);

    // PAGING-STRUCTURE CACHES
    paging_cache #(
        .FIRST_LEVEL (1'b1)
    ) u_fl_cache (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .hold             (lookup_hold),
        .probe_ready      (first_probe_ready),
        .probe_take       (first_probe_take),
        .probe_slot       (first_probe_slot),
        .probe_did        (first_probe.did),
        .probe_pasid      (first_probe.pasid),
        .probe_address    (first_probe.address),
        .fill_ready       (first_fill_ready),
        .fill_take        (first_fill_take),
        .fill_did         (first_fill.did),
        .fill_pasid       (first_fill.pasid),
        .fill_address     (first_fill.address),
        .fill_level       (first_fill.level),
        .fill_pointer     (first_fill.pointer),
        .fill_permissions (first_fill.permissions),
        .fill_generation  (first_fill.generation),
        .result           (first_result),
        .flush            (flush_first),
        .generation       (generation[GENERATION_FIRST])
    );

    paging_cache #(
        .FIRST_LEVEL (1'b0)
    ) u_sl_cache (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .hold             (lookup_hold),
        .probe_ready      (second_probe_ready),
        .probe_take       (second_probe_take),
        .probe_slot       (second_probe_slot),
        .probe_did        (second_probe.did),
        .probe_pasid      (20'h0),
        .probe_address    (second_probe.address),
        .fill_ready       (second_fill_ready),
        .fill_take        (second_fill_take),
        .fill_did         (second_fill.did),
        .fill_pasid       (20'h0),
        .fill_address     (second_fill.address),
        .fill_level       (second_fill.level),
        .fill_pointer     (second_fill.pointer),
        .fill_permissions (second_fill.permissions),
        .fill_generation  (second_fill.generation),
        .result           (second_result),
        .flush            (flush_second),
        .generation       (generation[GENERATION_SECOND])
    );

    // WALKER
    walker u_walker (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .allocate_valid       (allocate_valid),
        .allocate_slot        (allocate_slot),
        .allocate_translate   (allocate_translate),
        .allocate_request     (allocate_request),
        .lookup_grant_valid   (lookup_grant_valid),
        .lookup_grant_slot    (lookup_grant_slot),
        .lookup_request       (slot_lookup_request),
        .root_table_pointer   (root_table_pointer),
        .generation           (generation),
        .entry_result         (entry_result),
        .read_lane            (read_lane),
        .write_response       (write_response),
        .first_result         (first_result),
        .second_result        (second_result),
        .invalidation         (invalidation),
        .read_request         (slot_read_request),
        .read_grant           (slot_read_grant),
        .write_request        (slot_write_request),
        .write_grant          (slot_write_grant),
        .first_probe_request  (first_probe_request),
        .first_probe_grant    (first_probe_grant),
        .second_probe_request (second_probe_request),
        .second_probe_grant   (second_probe_grant),
        .first_fill_request   (first_fill_request),
        .first_fill_grant     (first_fill_grant),
        .second_fill_request  (second_fill_request),
        .second_fill_grant    (second_fill_grant),
        .completion_request   (completion_request),
        .completion_grant     (completion_grant),
        .release_valid        (release_valid),
        .release_slot         (release_slot),
        .occupied             (occupied),
        .busy                 (busy),
        .produced             (produced),
        .restarted_twice      (restarted_twice),
        .lookup_select        (restart_choice),
        .lookup_key           (restart_key),
        .entry_select         (beat_choice),
        .entry_key            (beat_key),
        .read_select          (read_choice),
        .read_access          (read_access),
        .write_select         (write_choice),
        .write_access         (write_access),
        .first_probe_select   (first_probe_choice),
        .first_probe          (first_probe),
        .first_fill_select    (first_fill_choice),
        .first_fill           (first_fill),
        .second_probe_select  (second_probe_choice),
        .second_probe         (second_probe),
        .second_fill_select   (second_fill_choice),
        .second_fill          (second_fill),
        .completion_select    (completion_choice),
        .completion           (chosen_completion)
    );

    // COMPLETIONS
    completion_t port_completion;

    completion_queue u_completion_queue (
        .clk                (clk),
        .reset              (reset),
        .completion_request (completion_request),
        .completion_grant   (completion_grant),
        .choice             (completion_choice),
        .chosen_completion  (chosen_completion),
        .release_valid      (release_valid),
        .release_slot       (release_slot),
        .port_valid         (completion_valid),
        .port_ready         (rc_cpl_ready),
        .port_completion    (port_completion)
    );

    assign rc_cpl_tag = port_completion.tag;
    assign rc_cpl_page = port_completion.page;
    assign rc_cpl_read = port_completion.read;
    assign rc_cpl_write = port_completion.write;
    assign rc_cpl_exec = port_completion.exec;
    assign rc_cpl_size = port_completion.size;
    assign rc_cpl_fault = port_completion.fault;
    assign rc_cpl_fault_reason = port_completion.fault_reason;
    assign rc_cpl_did = port_completion.did;
    assign rc_cpl_nested = port_completion.nested;

    // INVALIDATION ENGINE
    invalidation_engine u_invalidation_engine (
        .clk               (clk),
        .reset             (reset),
        .queue_enable      (queue_enable),
        .queue_error       (queue_error),
        .queue_base        (queue_base),
        .queue_wide        (queue_wide),
        .queue_size        (queue_size),
        .queue_tail        (queue_tail),
        .queue_head        (queue_head),
        .set_queue_error   (set_queue_error),
        .set_status_error  (set_status_error),
        .set_wait_complete (set_wait_complete),
        .fetch_request     (fetch_request),
        .fetch_address     (fetch_address),
        .fetch_grant       (fetch_grant),
        .fetch_valid       (fetch_valid),
        .fetch_data        (fetch_data),
        .fetch_response    (fetch_response),
        .busy              (busy),
        .produced          (produced),
        .restarted_twice   (restarted_twice),
        .release_valid     (release_valid),
        .release_slot      (release_slot),
        .invalidation      (invalidation),
        .lookup_hold       (lookup_hold),
        .flush_context     (flush_context),
        .flush_pasid       (flush_pasid),
        .flush_first       (flush_first),
        .flush_second      (flush_second),
        .status_request    (status_write_request),
        .status_address    (status_write_address),
        .status_data       (status_write_data),
        .status_grant      (status_write_grant),
        .status_done       (status_write_done),
        .status_response   (done_response),
        .group_request     (group_request),
        .group_descriptor  (group_descriptor),
        .group_grant       (group_grant),
        .port_valid        (forward_valid),
        .port_ready        (rc_inv_ready),
        .port_descriptor   (rc_inv_desc),
        .port_done         (rc_inv_done)
    );

    // PAGE REQUEST WRITER
    page_request_writer u_page_request_writer (
        .clk              (clk),
        .reset            (reset),
        .port_valid       (rc_prq_valid),
        .port_ready       (page_ready),
        .port_sid         (rc_prq_sid),
        .port_pasid_valid (rc_prq_pasid_valid),
        .port_pasid       (rc_prq_pasid),
        .port_address     (rc_prq_addr),
        .port_read        (rc_prq_read),
        .port_write       (rc_prq_write),
        .port_exec        (rc_prq_exec),
        .port_priv        (rc_prq_priv),
        .port_last        (rc_prq_last),
        .port_group       (rc_prq_group),
        .queue_base       (page_queue_base),
        .queue_size       (page_queue_size),
        .queue_head       (page_queue_head),
        .queue_tail       (page_queue_tail),
        .set_pending      (set_page_pending),
        .set_overflow     (set_page_overflow),
        .set_write_error  (set_page_write_error),
        .write_request    (page_write_request),
        .write_address    (page_write_address),
        .write_data       (page_write_data),
        .write_grant      (page_write_grant),
        .write_done       (page_write_done),
        .write_response   (done_response),
        .group_request    (group_request),
        .group_descriptor (group_descriptor),
        .group_grant      (group_grant)
    );

    // AXI MASTER
    axi_master u_axi_master (
        .clk                  (clk),
        .reset                (reset),
        .read_request         (slot_read_request),
        .read_grant           (slot_read_grant),
        .read_choice          (read_choice),
        .read_access          (read_access),
        .fetch_request        (fetch_request),
        .fetch_address        (fetch_address),
        .fetch_grant          (fetch_grant),
        .write_request        (slot_write_request),
        .write_grant          (slot_write_grant),
        .write_choice         (write_choice),
        .write_access         (write_access),
        .page_write_request   (page_write_request),
        .page_write_address   (page_write_address),
        .page_write_data      (page_write_data),
        .page_write_grant     (page_write_grant),
        .status_write_request (status_write_request),
        .status_write_address (status_write_address),
        .status_write_data    (status_write_data),
        .status_write_grant   (status_write_grant),
        .read_lane            (read_lane),
        .beat_valid           (beat_valid),
        .beat_slot            (beat_slot),
        .beat_choice          (beat_choice),
        .beat_pasid           (beat_pasid),
        .beat_data            (beat_data),
        .beat_response        (beat_response),
        .beat_take            (beat_take),
        .fetch_valid          (fetch_valid),
        .fetch_data           (fetch_data),
        .fetch_response       (fetch_response),
        .write_response       (write_response),
        .page_write_done      (page_write_done),
        .status_write_done    (status_write_done),
        .done_response        (done_response),
        .axi_arvalid          (read_address_valid),
        .axi_arready          (axi_arready),
        .axi_araddr           (axi_araddr),
        .axi_arid             (axi_arid),
        .axi_arlock           (axi_arlock),
        .axi_rvalid           (axi_rvalid),
        .axi_rready           (read_data_ready),
        .axi_rid              (axi_rid),
        .axi_rdata            (axi_rdata),
        .axi_rresp            (axi_rresp),
        .axi_awvalid          (write_address_valid),
        .axi_awready          (axi_awready),
        .axi_awaddr           (axi_awaddr),
        .axi_awid             (axi_awid),
        .axi_awlock           (axi_awlock),
        .axi_wvalid           (write_data_valid),
        .axi_wready           (axi_wready),
        .axi_wdata            (axi_wdata),
        .axi_wstrb            (axi_wstrb),
        .axi_bvalid           (axi_bvalid),
        .axi_bready           (write_response_ready),
        .axi_bid              (axi_bid),
        .axi_bresp            (axi_bresp)
    );

    // REGISTERS AND APB
    register_file u_register_file (
        .clk                  (clk),
        .reset                (reset),
        .bridge_request       (bridge_request),
        .bridge_address       (bridge_address),
        .bridge_write         (bridge_write),
        .bridge_write_data    (bridge_write_data),
        .core_acknowledge     (core_acknowledge),
        .core_read_data       (core_read_data),
        .core_error           (core_error),
        .core_active          (core_active),
        .translation_enable   (translation_enable),
        .root_table_pointer   (root_table_pointer),
        .queue_enable         (queue_enable),
        .queue_error          (queue_error),
        .queue_base           (queue_base),
        .queue_wide           (queue_wide),
        .queue_size           (queue_size),
        .queue_tail           (queue_tail),
        .queue_head           (queue_head),
        .set_queue_error      (set_queue_error),
        .set_status_error     (set_status_error),
        .set_wait_complete    (set_wait_complete),
        .page_queue_base      (page_queue_base),
        .page_queue_size      (page_queue_size),
        .page_queue_head      (page_queue_head),
        .page_queue_tail      (page_queue_tail),
        .set_page_pending     (set_page_pending),
        .set_page_overflow    (set_page_overflow),
        .set_page_write_error (set_page_write_error),
        .interrupt_level      (interrupt_level)
    );

    apb_bridge u_apb_bridge (
        .pclk              (pclk),
        .preset_sync       (preset),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_paddr         (apb_paddr),
        .apb_pwrite        (apb_pwrite),
        .apb_pwdata        (apb_pwdata),
        .apb_prdata        (apb_prdata),
        .apb_pready        (bridge_ready),
        .apb_pslverr       (apb_pslverr),
        .bridge_request    (bridge_request),
        .bridge_address    (bridge_address),
        .bridge_write      (bridge_write),
        .bridge_write_data (bridge_write_data),
        .core_acknowledge  (core_acknowledge),
        .core_read_data    (core_read_data),
        .core_error        (core_error),
        .core_active       (core_active)
    );

    interrupt_output u_interrupt_output (
        .pclk   (pclk),
        .preset (preset),
        .level  (interrupt_level),
        .irq    (irq)
    );

    // PORT RESET GATING
    // Each valid and ready output drops with the raw rst_n, because the
    // synchronized reset reaches the flops two or three edges late.
    assign rc_req_ready = request_ready & rst_n;
    assign rc_prq_ready = page_ready & rst_n;
    assign rc_cpl_valid = completion_valid & rst_n;
    assign rc_inv_valid = forward_valid & rst_n;
    assign axi_arvalid = read_address_valid & rst_n;
    assign axi_awvalid = write_address_valid & rst_n;
    assign axi_wvalid = write_data_valid & rst_n;
    assign axi_rready = read_data_ready & rst_n;
    assign axi_bready = write_response_ready & rst_n;

    // apb_pready is not gated by the raw presetn: the 5 ns APB output budget
    // leaves no room for a 1.176 ns bound from the reset pin, and the APB
    // master is in reset with the bridge.
    assign apb_pready = bridge_ready;

    // Scan chains are stitched in layout, so the chain outputs are tied low here.
    assign scan_out = 8'h00;

endmodule
