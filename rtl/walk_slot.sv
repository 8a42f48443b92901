// One walk slot, which carries a request from lookup to completion.
module walk_slot
    import iommu_pkg::*;
#(
    parameter int SLOT_INDEX = 0
) (
    input  logic                                clk,
    input  logic                                reset,
    input  logic                                scan_en,

    // ALLOCATION AND LOOKUP
    input  logic                                allocate,
    input  logic                                allocate_translate,
    input  request_t                            allocate_request,
    output logic                                lookup_request,
    input  logic                                lookup_grant,

    // SHARED STATE
    input  logic [39:0]                         root_table_pointer,
    input  logic [3:0][GENERATION_BITS-1:0]     generation,

    // RESULTS
    input  entry_result_t                       entry_result,
    input  read_lane_t                          read_lane,
    input  write_response_t                     write_response,
    input  probe_result_t                       first_result,
    input  probe_result_t                       second_result,
    input  invalidation_t                       invalidation,

    // MEMORY
    output logic                                read_request,
    input  logic                                read_grant,
    output logic                                write_request,
    input  logic                                write_grant,

    // PAGING-STRUCTURE CACHES
    output logic                                first_probe_request,
    input  logic                                first_probe_grant,
    output logic                                second_probe_request,
    input  logic                                second_probe_grant,
    output logic                                first_fill_request,
    input  logic                                first_fill_grant,
    output logic                                second_fill_request,
    input  logic                                second_fill_grant,

    // COMPLETION
    output logic                                completion_request,
    input  logic                                completion_grant,
    input  logic                                release_slot,

    // OUTPUT CHAINS
    input  logic                                lookup_select,
    input  lookup_key_t                         lookup_in,
    output lookup_key_t                         lookup_out,
    input  logic                                entry_select,
    input  entry_key_t                          entry_in,
    output entry_key_t                          entry_out,
    input  logic                                read_select,
    input  read_access_t                        read_in,
    output read_access_t                        read_out,
    input  logic                                write_select,
    input  write_access_t                       write_in,
    output write_access_t                       write_out,
    input  logic                                first_probe_select,
    input  first_probe_t                        first_probe_in,
    output first_probe_t                        first_probe_out,
    input  logic                                first_fill_select,
    input  first_fill_t                         first_fill_in,
    output first_fill_t                         first_fill_out,
    input  logic                                second_probe_select,
    input  second_probe_t                       second_probe_in,
    output second_probe_t                       second_probe_out,
    input  logic                                second_fill_select,
    input  second_fill_t                        second_fill_in,
    output second_fill_t                        second_fill_out,
    input  logic                                completion_select,
    input  completion_t                         completion_in,
    output completion_t                         completion_out,

    // STATUS
    output logic                                occupied,
    output logic                                busy,
    output logic                                produced,
    output logic                                restarted_twice
);

    typedef enum logic [4:0] {
        S_IDLE,
        S_LOOKUP,
        S_LOOKUP_WAIT,
        S_DECIDE,
        S_READ,
        S_READ_WAIT,
        S_EVALUATE,
        S_WRITE,
        S_WRITE_WAIT,
        S_FIRST_PROBE,
        S_FIRST_PROBE_WAIT,
        S_SECOND_PROBE,
        S_SECOND_PROBE_WAIT,
        S_FIRST_FILL,
        S_SECOND_FILL,
        S_COMPLETE,
        S_DONE,
        S_DRAIN
    } state_t;

    typedef enum logic [2:0] {
        K_ROOT,
        K_CONTEXT,
        K_DIRECTORY,
        K_PASID,
        K_FIRST,
        K_SECOND
    } kind_t;

    // SLOT REGISTERS
    state_t                           state;
    state_t                           state_next;        // blocking, so the request flags can follow it
    request_t                         request;
    logic                             context_known;
    context_entry_t                   context_entry;
    logic                             entry_known;       // PASID entry read with P set
    pasid_entry_t                     pasid_entry;
    kind_t                            read_kind;
    logic                             exclusive;
    logic [39:0]                      table_pointer;     // table to read, then the completed page
    logic [39:0]                      guest_page;        // guest-physical page for second-level walks
    logic [2:0]                       first_level;
    logic [2:0]                       second_level;
    logic                             first_write;
    logic                             first_user;
    logic                             first_exec;
    logic                             second_read;
    logic                             second_write;
    logic                             second_exec;
    logic                             table_writable;
    logic                             fill_after_translation;
    logic                             second_final;
    logic                             final_write;
    logic                             final_exec;
    logic [1:0]                       final_size;
    logic [63:0]                      entry;
    logic [1:0]                       entry_response;
    logic [1:0]                       restart_count;
    logic [3:0][GENERATION_BITS-1:0]  latched_generation;
    logic [3:0]                       flushed;
    logic                             completion_read;
    logic                             completion_write;
    logic                             completion_exec;
    logic [1:0]                       completion_size;
    logic                             completion_fault;
    logic [7:0]                       completion_reason;

    logic gated_clk;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (reset | allocate | (state != S_IDLE)),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // A request without PASID uses PASID 0 in every later step.
    request_t allocate_normalized;

    always_comb begin
        allocate_normalized = allocate_request;
        if (!allocate_request.pasid_valid) begin
            allocate_normalized.pasid = 20'h0;
        end
    end

    // RESPONSES FOR THIS SLOT
    logic entry_here;
    logic lane_here;
    logic write_here;
    logic first_here;
    logic second_here;
    logic any_response_here;

    assign entry_here = entry_result.valid & (entry_result.slot == SLOT_BITS'(SLOT_INDEX));
    assign lane_here = read_lane.valid & (read_lane.slot == SLOT_BITS'(SLOT_INDEX));
    assign write_here = write_response.valid & (write_response.slot == SLOT_BITS'(SLOT_INDEX));
    assign first_here = first_result.valid & (first_result.slot == SLOT_BITS'(SLOT_INDEX));
    assign second_here = second_result.valid & (second_result.slot == SLOT_BITS'(SLOT_INDEX));
    assign any_response_here = entry_here | lane_here | write_here | first_here | second_here;

    // INVALIDATION MATCH
    logic address_in_range;
    logic did_matches;
    logic pasid_matches;
    logic address_matches;
    logic invalidation_matches;
    logic stale;

    assign address_in_range = ((request.iova ^ invalidation.address) & invalidation.address_mask) == '0;
    assign did_matches = ~invalidation.check_did | (pasid_entry.did == invalidation.did);
    assign pasid_matches = ~invalidation.check_pasid | (request.pasid == invalidation.pasid);
    assign address_matches = ~invalidation.check_address
                           | (invalidation.address_skips_nested & (pasid_entry.pgtt == PGTT_NESTED))
                           | address_in_range;
    assign invalidation_matches = invalidation.match_all
                                | ~entry_known
                                | (did_matches & pasid_matches & address_matches);
    assign stale = invalidation.valid & busy & invalidation_matches;

    // PRODUCED FLAG
    // Decoded from the state register rather than kept as a flop of the next
    // state, so the shared grants do not reach it in the same cycle.
    assign produced = (state == S_COMPLETE) | (state == S_DONE);

    logic waiting;

    assign waiting = (state == S_LOOKUP_WAIT)
                   | (state == S_READ_WAIT)
                   | (state == S_WRITE_WAIT)
                   | (state == S_FIRST_PROBE_WAIT)
                   | (state == S_SECOND_PROBE_WAIT)
                   | (state == S_DRAIN)
                   | (lookup_request & lookup_grant)
                   | (read_request & read_grant)
                   | (write_request & write_grant)
                   | (first_probe_request & first_probe_grant)
                   | (second_probe_request & second_probe_grant);

    // CONTEXT AND PASID CHECKS
    logic [13:0] directory_limit;
    logic        pasid_too_large;
    logic        canonical;
    logic        first_level_type;

    assign directory_limit = 14'h3fff << ({1'b0, context_entry.directory_size} + 4'd7);
    assign pasid_too_large = |(request.pasid[19:6] & directory_limit);
    assign canonical = (&request.iova[63:47]) | ~(|request.iova[63:47]);
    assign first_level_type = (pasid_entry.pgtt == PGTT_FIRST) | (pasid_entry.pgtt == PGTT_NESTED);

    logic lookup_first_type;

    assign lookup_first_type = (entry_result.pasid_entry.pgtt == PGTT_FIRST) | (entry_result.pasid_entry.pgtt == PGTT_NESTED);

    // FIRST-LEVEL ENTRY
    logic        first_present;
    logic        first_writable;
    logic        first_user_allowed;
    logic        first_exec_allowed;
    logic        first_large;
    logic        first_leaf;
    logic        first_needs_flag;
    logic [39:0] first_page;
    logic [1:0]  first_size;
    logic [63:0] first_flagged;
    logic [7:0]  first_fault;

    assign first_present = entry[0];
    assign first_writable = first_write & entry[1];
    assign first_user_allowed = first_user & entry[2];
    assign first_exec_allowed = first_exec & ~entry[63];
    assign first_large = entry[7];
    assign first_leaf = (first_level == 3'd1) | (first_large & ((first_level == 3'd2) | (first_level == 3'd3)));
    assign first_needs_flag = ~entry[5] | (first_leaf & request.write & ~entry[6]);
    assign first_flagged = entry | 64'h20 | ((first_leaf & request.write) ? 64'h40 : 64'h0);

    always_comb begin
        first_page = entry[51:12];
        first_size = 2'd0;
        if (first_level == 3'd3) begin
            first_page = {entry[51:30], request.iova[29:12]};
            first_size = 2'd2;
        end else if (first_level == 3'd2) begin
            first_page = {entry[51:21], request.iova[20:12]};
            first_size = 2'd1;
        end
    end

    always_comb begin
        first_fault = FAULT_NONE;
        if (exclusive && (entry_response == RESP_OKAY)) begin
            first_fault = FAULT_NO_MONITOR;
        end else if (entry_response[1]) begin
            first_fault = FAULT_PAGING_ERROR;
        end else if (!first_present) begin
            first_fault = FAULT_FIRST_NOT_PRESENT;
        end else if (first_large && (first_level == 3'd4)) begin
            first_fault = FAULT_FIRST_LARGE_TOP;
        end else if (first_leaf && request.write && !first_writable) begin
            first_fault = FAULT_FIRST_WRITE;
        end else if (first_leaf && request.exec && !first_exec_allowed) begin
            first_fault = FAULT_FIRST_EXECUTE;
        end else if (first_leaf && !request.priv && !first_user_allowed) begin
            first_fault = FAULT_FIRST_USER;
        end else if (first_needs_flag && (pasid_entry.pgtt == PGTT_NESTED) && !table_writable) begin
            first_fault = FAULT_TABLE_WRITE;
        end
    end

    // SECOND-LEVEL ENTRY
    logic        second_present;
    logic        second_read_allowed;
    logic        second_write_allowed;
    logic        second_exec_allowed;
    logic        second_large;
    logic        second_leaf;
    logic [39:0] second_page;
    logic [1:0]  second_size;
    logic [7:0]  second_fault;
    logic        guest_too_large;

    assign second_present = entry[0] | entry[1];
    assign second_read_allowed = second_read & entry[0];
    assign second_write_allowed = second_write & entry[1];
    assign second_exec_allowed = second_exec & entry[2];
    assign second_large = entry[7];
    assign second_leaf = (second_level == 3'd1) | (second_large & ((second_level == 3'd2) | (second_level == 3'd3)));
    assign guest_too_large = (|guest_page[39:36]) | ((pasid_entry.pgtt == PGTT_SECOND) & (|request.iova[63:52]));

    always_comb begin
        second_page = entry[51:12];
        second_size = 2'd0;
        if (second_level == 3'd3) begin
            second_page = {entry[51:30], guest_page[17:0]};
            second_size = 2'd2;
        end else if (second_level == 3'd2) begin
            second_page = {entry[51:21], guest_page[8:0]};
            second_size = 2'd1;
        end
    end

    always_comb begin
        second_fault = FAULT_NONE;
        if (entry_response[1]) begin
            second_fault = FAULT_PAGING_ERROR;
        end else if (!second_present) begin
            second_fault = FAULT_SECOND_NOT_PRESENT;
        end else if (second_large && (second_level == 3'd4)) begin
            second_fault = FAULT_SECOND_LARGE_TOP;
        end else if (second_leaf && !second_final && !second_read_allowed) begin
            second_fault = FAULT_SECOND_READ;
        end else if (second_leaf && second_final && request.read && !second_read_allowed) begin
            second_fault = FAULT_SECOND_READ;
        end else if (second_leaf && second_final && request.write && !second_write_allowed) begin
            second_fault = FAULT_SECOND_WRITE;
        end else if (second_leaf && second_final && request.exec && !second_exec_allowed) begin
            second_fault = FAULT_SECOND_EXECUTE;
        end
    end

    // Context and PASID checks. After a lookup that hits both caches the
    // slot goes straight to its first probe, and these checks are applied
    // when the probe result comes back, which no port can see.
    logic [7:0] decide_fault;

    always_comb begin
        decide_fault = FAULT_NONE;
        if (!context_known) begin
            decide_fault = FAULT_NONE;
        end else if (request.pasid_valid && !context_entry.pasid_enable) begin
            decide_fault = FAULT_PASID_NOT_ENABLED;
        end else if (pasid_too_large) begin
            decide_fault = FAULT_PASID_TOO_LARGE;
        end else if (!entry_known) begin
            decide_fault = FAULT_NONE;
        end else if (request.priv && !pasid_entry.supervisor_enable && first_level_type) begin
            decide_fault = FAULT_SUPERVISOR;
        end else if (first_level_type && !canonical) begin
            decide_fault = FAULT_NOT_CANONICAL;
        end
    end

    // FAULT OF THIS CYCLE
    logic [7:0] fault_now;

    always_comb begin
        fault_now = FAULT_NONE;
        case (state)
            S_READ_WAIT: begin
                if (entry_here && ((read_kind == K_CONTEXT) || (read_kind == K_PASID))) begin
                    fault_now = entry_result.fault;
                end
            end
            S_DECIDE: begin
                fault_now = decide_fault;
            end
            S_FIRST_PROBE_WAIT: begin
                if (first_here) begin
                    fault_now = decide_fault;
                end
            end
            S_SECOND_PROBE_WAIT: begin
                if (second_here) begin
                    if (decide_fault != FAULT_NONE) begin
                        fault_now = decide_fault;
                    end else if (guest_too_large) begin
                        fault_now = FAULT_GUEST_ADDRESS;
                    end
                end
            end
            S_EVALUATE: begin
                case (read_kind)
                    K_ROOT: begin
                        if (entry_response[1]) begin
                            fault_now = FAULT_STRUCTURE_ERROR;
                        end else if (!entry[0]) begin
                            fault_now = FAULT_ROOT_NOT_PRESENT;
                        end
                    end
                    K_DIRECTORY: begin
                        if (entry_response[1]) begin
                            fault_now = FAULT_STRUCTURE_ERROR;
                        end else if (!entry[0]) begin
                            fault_now = FAULT_DIRECTORY_NOT_PRESENT;
                        end
                    end
                    K_FIRST: begin
                        fault_now = first_fault;
                    end
                    default: begin
                        fault_now = second_fault;
                    end
                endcase
            end
            S_WRITE_WAIT: begin
                if (write_here && write_response.response[1]) begin
                    fault_now = FAULT_UPDATE_ERROR;
                end
            end
            default: begin
                fault_now = FAULT_NONE;
            end
        endcase
    end

    // READ ADDRESS
    logic [8:0] first_index;
    logic [8:0] second_index;
    logic [8:0] read_offset;

    always_comb begin
        case (first_level)
            3'd4: first_index = request.iova[47:39];
            3'd3: first_index = request.iova[38:30];
            3'd2: first_index = request.iova[29:21];
            default: first_index = request.iova[20:12];
        endcase
        case (second_level)
            3'd4: second_index = guest_page[35:27];
            3'd3: second_index = guest_page[26:18];
            3'd2: second_index = guest_page[17:9];
            default: second_index = guest_page[8:0];
        endcase
        case (read_kind)
            K_ROOT: read_offset = {request.sid[15:8], request.sid[7]};
            K_CONTEXT: read_offset = {request.sid[6:0], 2'b00};
            K_DIRECTORY: read_offset = request.pasid[14:6];
            K_PASID: read_offset = {request.pasid[5:0], 3'b000};
            K_FIRST: read_offset = first_index;
            default: read_offset = second_index;
        endcase
    end

    // OWN FIELDS
    lookup_key_t   lookup_fields;
    entry_key_t    entry_fields;
    read_access_t  read_fields;
    write_access_t write_fields;
    first_probe_t  first_probe_fields;
    first_fill_t   first_fill_fields;
    second_probe_t second_probe_fields;
    second_fill_t  second_fill_fields;
    completion_t   completion_fields;
    logic [51:3]   access_address;

    assign access_address = {table_pointer, read_offset};

    assign lookup_fields.sid = request.sid;
    assign lookup_fields.pasid = request.pasid;

    assign entry_fields.sid = request.sid;
    assign entry_fields.pasid = request.pasid;
    assign entry_fields.context_allowed = ~flushed[GENERATION_CONTEXT] & (state != S_DRAIN);
    assign entry_fields.pasid_allowed = ~flushed[GENERATION_PASID] & (state != S_DRAIN);
    assign entry_fields.context_generation = latched_generation[GENERATION_CONTEXT];
    assign entry_fields.pasid_generation = latched_generation[GENERATION_PASID];

    assign read_fields.address = access_address;
    assign read_fields.lock = exclusive;
    assign read_fields.fill = (read_kind == K_CONTEXT) | (read_kind == K_PASID);
    assign read_fields.pasid = (read_kind == K_PASID);

    assign write_fields.address = access_address;
    assign write_fields.entry = entry;

    assign first_probe_fields.did = pasid_entry.did;
    assign first_probe_fields.pasid = request.pasid;
    assign first_probe_fields.address = request.iova[47:12];

    assign first_fill_fields.did = pasid_entry.did;
    assign first_fill_fields.pasid = request.pasid;
    assign first_fill_fields.address = request.iova[47:12];
    assign first_fill_fields.level = first_level + 3'd1;
    assign first_fill_fields.pointer = table_pointer;
    assign first_fill_fields.permissions = {table_writable, first_exec, first_user, first_write};
    assign first_fill_fields.generation = latched_generation[GENERATION_FIRST];

    assign second_probe_fields.did = pasid_entry.did;
    assign second_probe_fields.address = guest_page[35:0];

    assign second_fill_fields.did = pasid_entry.did;
    assign second_fill_fields.address = guest_page[35:0];
    assign second_fill_fields.level = second_level + 3'd1;
    assign second_fill_fields.pointer = table_pointer;
    assign second_fill_fields.permissions = {1'b0, second_exec, second_write, second_read};
    assign second_fill_fields.generation = latched_generation[GENERATION_SECOND];

    assign completion_fields.tag = request.tag;
    assign completion_fields.page = table_pointer;
    assign completion_fields.read = completion_read;
    assign completion_fields.write = completion_write;
    assign completion_fields.exec = completion_exec;
    assign completion_fields.size = completion_size;
    assign completion_fields.fault = completion_fault;
    assign completion_fields.fault_reason = completion_reason;
    assign completion_fields.did = entry_known ? pasid_entry.did : 16'h0;
    assign completion_fields.nested = entry_known & (pasid_entry.pgtt == PGTT_NESTED);

    // CHAIN STAGES
    // One AND-OR stage per bit. The stage stays inside this module, which
    // synthesis keeps, so the buses pass from slot to slot and cannot be
    // rebalanced into a tree.
    assign lookup_out = lookup_in | (lookup_select ? lookup_fields : '0);
    assign entry_out = entry_in | (entry_select ? entry_fields : '0);
    assign read_out = read_in | (read_select ? read_fields : '0);
    assign write_out = write_in | (write_select ? write_fields : '0);
    assign first_probe_out = first_probe_in | (first_probe_select ? first_probe_fields : '0);
    assign first_fill_out = first_fill_in | (first_fill_select ? first_fill_fields : '0);
    assign second_probe_out = second_probe_in | (second_probe_select ? second_probe_fields : '0);
    assign second_fill_out = second_fill_in | (second_fill_select ? second_fill_fields : '0);
    assign completion_out = completion_in | (completion_select ? completion_fields : '0);

    // STATUS
    assign restarted_twice = busy & restart_count[1];

    // The request loads outside the state machine, so its enable does not
    // wait for the invalidation match and fault checks, which an idle slot
    // never has.
    always_ff @(posedge gated_clk) begin
        if (!reset && allocate && !occupied) begin
            request <= allocate_normalized;
        end
    end

    // STATE MACHINE
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            state <= S_IDLE;
            lookup_request <= 1'b0;
            read_request <= 1'b0;
            write_request <= 1'b0;
            first_probe_request <= 1'b0;
            second_probe_request <= 1'b0;
            first_fill_request <= 1'b0;
            second_fill_request <= 1'b0;
            completion_request <= 1'b0;
            occupied <= 1'b0;
            busy <= 1'b0;
            restart_count <= 2'd0;
            flushed <= '0;
        end else begin
            state_next = state;

            for (int k = 0; k < 4; k++) begin
                if (generation[k] != latched_generation[k]) begin
                    flushed[k] <= 1'b1;
                end
            end

            if (stale) begin
                if (restart_count != 2'd3) begin
                    restart_count <= restart_count + 2'd1;
                end
                context_known <= 1'b0;
                entry_known <= 1'b0;
                exclusive <= 1'b0;
                if (waiting && !any_response_here) begin
                    state_next = S_DRAIN;
                end else begin
                    state_next = S_LOOKUP;
                end

            end else if (fault_now != FAULT_NONE) begin
                if ((state == S_READ_WAIT) && (read_kind == K_PASID) && entry_result.pasid_valid) begin
                    pasid_entry <= entry_result.pasid_entry;
                    entry_known <= 1'b1;
                end
                table_pointer <= 40'h0;
                completion_read <= 1'b0;
                completion_write <= 1'b0;
                completion_exec <= 1'b0;
                completion_size <= 2'd0;
                completion_fault <= 1'b1;
                completion_reason <= fault_now;
                state_next = S_COMPLETE;

            end else begin
                case (state)
                    S_IDLE: begin
                        if (allocate) begin
                            restart_count <= 2'd0;
                            context_known <= 1'b0;
                            entry_known <= 1'b0;
                            exclusive <= 1'b0;
                            completion_fault <= 1'b0;
                            completion_reason <= FAULT_NONE;
                            latched_generation <= generation;
                            flushed <= '0;
                            if (allocate_translate) begin
                                state_next = S_LOOKUP_WAIT;
                            end else begin
                                table_pointer <= allocate_request.iova[51:12];
                                completion_read <= 1'b1;
                                completion_write <= 1'b1;
                                completion_exec <= 1'b1;
                                completion_size <= 2'd0;
                                state_next = S_COMPLETE;
                            end
                        end
                    end

                    S_LOOKUP: begin
                        if (lookup_grant) begin
                            latched_generation <= generation;
                            flushed <= '0;
                            state_next = S_LOOKUP_WAIT;
                        end
                    end

                    S_LOOKUP_WAIT: begin
                        if (entry_here) begin
                            if (entry_result.context_valid) begin
                                context_entry <= entry_result.context_entry;
                                context_known <= 1'b1;
                            end
                            if (entry_result.pasid_valid) begin
                                pasid_entry <= entry_result.pasid_entry;
                                entry_known <= 1'b1;
                            end
                            if (entry_result.context_valid && entry_result.pasid_valid && lookup_first_type) begin
                                table_writable <= 1'b1;
                                state_next = S_FIRST_PROBE;
                            end else if (entry_result.context_valid && entry_result.pasid_valid
                                         && (entry_result.pasid_entry.pgtt == PGTT_SECOND)) begin
                                guest_page <= request.iova[51:12];
                                second_final <= 1'b1;
                                state_next = S_SECOND_PROBE;
                            end else begin
                                state_next = S_DECIDE;
                            end
                        end
                    end

                    S_DECIDE: begin
                        if (!context_known) begin
                            table_pointer <= root_table_pointer;
                            read_kind <= K_ROOT;
                            state_next = S_READ;
                        end else if (!entry_known) begin
                            table_pointer <= context_entry.directory_pointer + 40'(request.pasid[19:15]);
                            read_kind <= K_DIRECTORY;
                            state_next = S_READ;
                        end else if (pasid_entry.pgtt == PGTT_PASS) begin
                            table_pointer <= request.iova[51:12];
                            completion_read <= 1'b1;
                            completion_write <= 1'b1;
                            completion_exec <= 1'b1;
                            completion_size <= 2'd0;
                            state_next = S_COMPLETE;
                        end else if (pasid_entry.pgtt == PGTT_SECOND) begin
                            guest_page <= request.iova[51:12];
                            second_final <= 1'b1;
                            state_next = S_SECOND_PROBE;
                        end else begin
                            table_writable <= 1'b1;
                            state_next = S_FIRST_PROBE;
                        end
                    end

                    S_READ: begin
                        if (read_grant) begin
                            state_next = S_READ_WAIT;
                        end
                    end

                    S_READ_WAIT: begin
                        if ((read_kind == K_CONTEXT) || (read_kind == K_PASID)) begin
                            if (entry_here) begin
                                if (entry_result.context_valid) begin
                                    context_entry <= entry_result.context_entry;
                                    context_known <= 1'b1;
                                end
                                if (entry_result.pasid_valid) begin
                                    pasid_entry <= entry_result.pasid_entry;
                                    entry_known <= 1'b1;
                                end
                                state_next = S_DECIDE;
                            end
                        end else if (lane_here) begin
                            entry <= read_lane.data;
                            entry_response <= read_lane.response;
                            state_next = S_EVALUATE;
                        end
                    end

                    S_EVALUATE: begin
                        case (read_kind)
                            K_ROOT: begin
                                table_pointer <= entry[51:12];
                                read_kind <= K_CONTEXT;
                                state_next = S_READ;
                            end

                            K_DIRECTORY: begin
                                table_pointer <= entry[51:12];
                                read_kind <= K_PASID;
                                state_next = S_READ;
                            end

                            K_FIRST: begin
                                if (first_needs_flag) begin
                                    if (exclusive) begin
                                        entry <= first_flagged;
                                        state_next = S_WRITE;
                                    end else begin
                                        exclusive <= 1'b1;
                                        state_next = S_READ;
                                    end
                                end else begin
                                    exclusive <= 1'b0;
                                    if (first_leaf) begin
                                        final_write <= first_writable & entry[6];
                                        final_exec <= first_exec_allowed;
                                        final_size <= first_size;
                                        if (pasid_entry.pgtt == PGTT_FIRST) begin
                                            table_pointer <= first_page;
                                            completion_read <= 1'b1;
                                            completion_write <= first_writable & entry[6];
                                            completion_exec <= first_exec_allowed;
                                            completion_size <= first_size;
                                            state_next = S_COMPLETE;
                                        end else begin
                                            guest_page <= first_page;
                                            second_final <= 1'b1;
                                            state_next = S_SECOND_PROBE;
                                        end
                                    end else begin
                                        first_write <= first_writable;
                                        first_user <= first_user_allowed;
                                        first_exec <= first_exec_allowed;
                                        first_level <= first_level - 3'd1;
                                        if (pasid_entry.pgtt == PGTT_NESTED) begin
                                            guest_page <= entry[51:12];
                                            fill_after_translation <= 1'b1;
                                            second_final <= 1'b0;
                                            state_next = S_SECOND_PROBE;
                                        end else begin
                                            table_pointer <= entry[51:12];
                                            if (flushed[GENERATION_FIRST]) begin
                                                state_next = S_READ;
                                            end else begin
                                                state_next = S_FIRST_FILL;
                                            end
                                        end
                                    end
                                end
                            end

                            default: begin
                                if (second_leaf) begin
                                    if (!second_final) begin
                                        table_pointer <= second_page;
                                        table_writable <= second_write_allowed;
                                        read_kind <= K_FIRST;
                                        if (fill_after_translation && !flushed[GENERATION_FIRST]) begin
                                            state_next = S_FIRST_FILL;
                                        end else begin
                                            state_next = S_READ;
                                        end
                                    end else begin
                                        table_pointer <= second_page;
                                        completion_read <= second_read_allowed;
                                        if (pasid_entry.pgtt == PGTT_NESTED) begin
                                            completion_write <= final_write & second_write_allowed;
                                            completion_exec <= final_exec & second_exec_allowed;
                                            completion_size <= (final_size < second_size) ? final_size : second_size;
                                        end else begin
                                            completion_write <= second_write_allowed;
                                            completion_exec <= second_exec_allowed;
                                            completion_size <= second_size;
                                        end
                                        state_next = S_COMPLETE;
                                    end
                                end else begin
                                    second_read <= second_read_allowed;
                                    second_write <= second_write_allowed;
                                    second_exec <= second_exec_allowed;
                                    second_level <= second_level - 3'd1;
                                    table_pointer <= entry[51:12];
                                    if (flushed[GENERATION_SECOND]) begin
                                        state_next = S_READ;
                                    end else begin
                                        state_next = S_SECOND_FILL;
                                    end
                                end
                            end
                        endcase
                    end

                    S_WRITE: begin
                        if (write_grant) begin
                            state_next = S_WRITE_WAIT;
                        end
                    end

                    // An OKAY write response means the exclusive access
                    // failed, so the sequence starts again with its read.
                    S_WRITE_WAIT: begin
                        if (write_here) begin
                            if (write_response.response == RESP_EXOKAY) begin
                                state_next = S_EVALUATE;
                            end else begin
                                state_next = S_READ;
                            end
                        end
                    end

                    S_FIRST_PROBE: begin
                        if (first_probe_grant) begin
                            state_next = S_FIRST_PROBE_WAIT;
                        end
                    end

                    S_FIRST_PROBE_WAIT: begin
                        if (first_here) begin
                            fill_after_translation <= 1'b0;
                            read_kind <= K_FIRST;
                            if (first_result.hit) begin
                                first_level <= first_result.level - 3'd1;
                                table_pointer <= first_result.pointer;
                                first_write <= first_result.permissions[0];
                                first_user <= first_result.permissions[1];
                                first_exec <= first_result.permissions[2];
                                table_writable <= first_result.permissions[3];
                                state_next = S_READ;
                            end else begin
                                first_level <= 3'd4;
                                first_write <= 1'b1;
                                first_user <= 1'b1;
                                first_exec <= 1'b1;
                                if (pasid_entry.pgtt == PGTT_NESTED) begin
                                    guest_page <= pasid_entry.first_pointer;
                                    second_final <= 1'b0;
                                    state_next = S_SECOND_PROBE;
                                end else begin
                                    table_pointer <= pasid_entry.first_pointer;
                                    state_next = S_READ;
                                end
                            end
                        end
                    end

                    S_SECOND_PROBE: begin
                        if (second_probe_grant) begin
                            state_next = S_SECOND_PROBE_WAIT;
                        end
                    end

                    S_SECOND_PROBE_WAIT: begin
                        if (second_here) begin
                            read_kind <= K_SECOND;
                            state_next = S_READ;
                            if (second_result.hit) begin
                                second_level <= second_result.level - 3'd1;
                                table_pointer <= second_result.pointer;
                                second_read <= second_result.permissions[0];
                                second_write <= second_result.permissions[1];
                                second_exec <= second_result.permissions[2];
                            end else begin
                                second_level <= 3'd4;
                                table_pointer <= pasid_entry.second_pointer;
                                second_read <= 1'b1;
                                second_write <= 1'b1;
                                second_exec <= 1'b1;
                            end
                        end
                    end

                    S_FIRST_FILL: begin
                        if (first_fill_grant) begin
                            read_kind <= K_FIRST;
                            state_next = S_READ;
                        end
                    end

                    S_SECOND_FILL: begin
                        if (second_fill_grant) begin
                            state_next = S_READ;
                        end
                    end

                    S_COMPLETE: begin
                        if (completion_grant) begin
                            state_next = S_DONE;
                        end
                    end

                    S_DONE: begin
                        if (release_slot) begin
                            state_next = S_IDLE;
                        end
                    end

                    S_DRAIN: begin
                        if (any_response_here) begin
                            state_next = S_LOOKUP;
                        end
                    end

                    default: begin
                        state_next = S_IDLE;
                    end
                endcase
            end

            state <= state_next;
            lookup_request <= (state_next == S_LOOKUP);
            read_request <= (state_next == S_READ);
            write_request <= (state_next == S_WRITE);
            first_probe_request <= (state_next == S_FIRST_PROBE);
            second_probe_request <= (state_next == S_SECOND_PROBE);
            first_fill_request <= (state_next == S_FIRST_FILL);
            second_fill_request <= (state_next == S_SECOND_FILL);
            completion_request <= (state_next == S_COMPLETE);
            occupied <= (state_next != S_IDLE);
            busy <= (state_next != S_IDLE) & (state_next != S_COMPLETE) & (state_next != S_DONE);
        end
    end

endmodule
