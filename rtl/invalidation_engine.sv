// Invalidation engine: drains the invalidation queue and orders it against the walks.
module invalidation_engine
    import iommu_pkg::*;
(
    input  logic                    clk,
    input  logic                    reset,

    // REGISTERS
    input  logic                    queue_enable,
    input  logic                    queue_error,
    input  logic [51:12]            queue_base,
    input  logic                    queue_wide,
    input  logic [2:0]              queue_size,
    input  logic [18:5]             queue_tail,
    output logic [18:5]             queue_head,
    output logic                    set_queue_error,
    output logic                    set_status_error,
    output logic                    set_wait_complete,

    // DESCRIPTOR FETCH
    output logic                    fetch_request,
    output logic [51:5]             fetch_address,
    input  logic                    fetch_grant,
    input  logic                    fetch_valid,
    input  logic [127:0]            fetch_data,
    input  logic [1:0]              fetch_response,

    // SLOTS AND CACHES
    input  logic [WALK_SLOTS-1:0]   busy,
    input  logic [WALK_SLOTS-1:0]   produced,
    input  logic [WALK_SLOTS-1:0]   restarted_twice,
    input  logic                    release_valid,
    input  logic [SLOT_BITS-1:0]    release_slot,
    output invalidation_t           invalidation,
    output logic                    lookup_hold,
    output logic                    flush_context,
    output logic                    flush_pasid,
    output logic                    flush_first,
    output logic                    flush_second,

    // WAIT STATUS WRITE
    output logic                    status_request,
    output logic [51:2]             status_address,
    output logic [31:0]             status_data,
    input  logic                    status_grant,
    input  logic                    status_done,
    input  logic [1:0]              status_response,

    // PAGE GROUP RESPONSES
    input  logic                    group_request,
    input  logic [127:0]            group_descriptor,
    output logic                    group_grant,

    // FORWARDED DESCRIPTORS
    output logic                    port_valid,
    input  logic                    port_ready,
    output logic [127:0]            port_descriptor,
    input  logic                    port_done
);

    typedef enum logic [3:0] {
        E_IDLE,
        E_FETCH,
        E_FETCH_WAIT,
        E_DECODE,
        E_HOLD,
        E_NEAR,
        E_FAR,
        E_CLEAR,
        E_FORWARD,
        E_WAIT,
        E_STATUS,
        E_STATUS_WAIT,
        E_ADVANCE
    } state_t;

    state_t       state;
    logic [127:0] descriptor;

    // DESCRIPTOR FIELDS
    logic [3:0]   descriptor_type;
    logic [1:0]   granularity;
    logic [15:0]  descriptor_did;
    logic [19:0]  descriptor_pasid;
    logic [5:0]   address_mask_bits;
    logic [63:12] descriptor_address;
    logic         broadcast_type;
    logic         forwarded_type;
    logic         known_type;

    assign descriptor_type = descriptor[3:0];
    assign granularity = descriptor[5:4];
    assign descriptor_did = descriptor[31:16];
    assign descriptor_pasid = descriptor[51:32];
    assign address_mask_bits = descriptor[69:64];
    assign descriptor_address = descriptor[127:76];

    // TYPE DECODE
    // The type flags are decoded from the fetched beat and registered with
    // the descriptor, so the decode step starts from flops.
    logic [3:0] fetch_type;
    logic       wait_type;

    assign fetch_type = fetch_data[3:0];

    always_ff @(posedge clk) begin
        if ((state == E_FETCH_WAIT) && fetch_valid) begin
            broadcast_type <= (fetch_type == DESCRIPTOR_CONTEXT)
                            | (fetch_type == DESCRIPTOR_IOTLB)
                            | (fetch_type == DESCRIPTOR_PASID_IOTLB)
                            | (fetch_type == DESCRIPTOR_PASID_CACHE);
            forwarded_type <= (fetch_type == DESCRIPTOR_IOTLB)
                            | (fetch_type == DESCRIPTOR_DEVICE_TLB)
                            | (fetch_type == DESCRIPTOR_PASID_IOTLB)
                            | (fetch_type == DESCRIPTOR_PASID_DEVICE_TLB)
                            | (fetch_type == DESCRIPTOR_GROUP_RESPONSE);
            known_type <= (fetch_type != 4'h0) && (fetch_type <= DESCRIPTOR_GROUP_RESPONSE);
            wait_type <= (fetch_type == DESCRIPTOR_WAIT);
        end
    end

    // BROADCAST DECODE
    // Page bits at or above AM take part in the address compare.
    logic [63:12]  address_mask;
    invalidation_t decoded;

    assign address_mask = ~((52'h1 << address_mask_bits) - 52'h1);

    always_comb begin
        decoded = '0;
        decoded.valid = 1'b1;
        decoded.did = descriptor_did;
        decoded.pasid = descriptor_pasid;
        decoded.address = descriptor_address;
        decoded.address_mask = address_mask;
        case (descriptor_type)
            DESCRIPTOR_IOTLB: begin
                if (granularity == 2'd2) begin
                    decoded.check_did = 1'b1;
                end else if (granularity == 2'd3) begin
                    decoded.check_did = 1'b1;
                    decoded.check_address = 1'b1;
                    decoded.address_skips_nested = 1'b1;
                end else begin
                    decoded.match_all = 1'b1;
                end
            end
            DESCRIPTOR_PASID_IOTLB: begin
                decoded.check_did = 1'b1;
                decoded.check_pasid = 1'b1;
                decoded.check_address = (granularity == 2'd1);
            end
            default: begin
                decoded.match_all = 1'b1;
            end
        endcase
    end

    // QUEUE POINTERS
    logic [18:5] head_mask;
    logic [18:5] head_next;

    assign head_mask = (14'h80 << queue_size) - 14'd1;
    assign head_next = (queue_head + 14'd1) & head_mask;
    assign fetch_address = {queue_base, 7'h0} + 47'(queue_head);

    // SNAPSHOTS
    // One mask serves both orders: completions produced before a forwarded
    // descriptor, and requests whose completion is not taken at a wait. A bit
    // clears when its slot is freed.
    logic [WALK_SLOTS-1:0] snapshot;
    logic [WALK_SLOTS-1:0] released;
    logic [7:0]            forwarded_outstanding;
    logic [7:0]            wait_remaining;
    logic                  done_seen;
    logic                  forward_push;
    logic                  group_push;
    logic                  port_can_push;

    assign released = release_valid ? (WALK_SLOTS'(1) << release_slot) : '0;

    // WAIT DESCRIPTOR FIELDS
    logic wait_interrupt;
    logic wait_status;

    assign wait_interrupt = descriptor[4];
    assign wait_status = descriptor[5];
    assign status_address = descriptor[115:66];
    assign status_data = descriptor[63:32];

    // OUTPUTS TO SLOTS AND CACHES
    assign lookup_hold = (state == E_NEAR) | (state == E_FAR) | (state == E_CLEAR);
    assign flush_context = (state == E_CLEAR) & (descriptor_type == DESCRIPTOR_CONTEXT);
    assign flush_pasid = (state == E_CLEAR) & ((descriptor_type == DESCRIPTOR_CONTEXT) | (descriptor_type == DESCRIPTOR_PASID_CACHE));
    assign flush_first = (state == E_CLEAR);
    assign flush_second = (state == E_CLEAR) & (descriptor_type != DESCRIPTOR_PASID_IOTLB);
    assign fetch_request = (state == E_FETCH);
    assign status_request = (state == E_STATUS);

    assign forward_push = (state == E_FORWARD) & (snapshot == '0) & (forwarded_outstanding != 8'hff) & port_can_push;
    assign group_push = group_request & ~forward_push & port_can_push & (forwarded_outstanding != 8'hff);
    assign group_grant = group_push;

    output_buffer #(
        .WIDTH (128)
    ) u_forward_buffer (
        .clk       (clk),
        .reset     (reset),
        .push      (forward_push | group_push),
        .push_data (forward_push ? descriptor : group_descriptor),
        .can_push  (port_can_push),
        .ready     (port_ready),
        .valid     (port_valid),
        .data      (port_descriptor),
        .taken     ()
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            done_seen <= 1'b0;
        end else begin
            done_seen <= port_done;
        end
    end

    // The broadcast register launches in E_NEAR, reaches the far slots in
    // E_FAR through the mid-height register, and the valid flops are cleared
    // in E_CLEAR, so every slot has compared before the caches are flushed.
    logic          broadcast_valid;
    invalidation_t broadcast;

    always_ff @(posedge clk) begin
        if (reset) begin
            broadcast_valid <= 1'b0;
        end else begin
            broadcast_valid <= (state == E_HOLD) & ~(|restarted_twice);
        end
    end

    always_ff @(posedge clk) begin
        if (state == E_HOLD) begin
            broadcast <= decoded;
        end
    end

    always_comb begin
        invalidation = broadcast;
        invalidation.valid = broadcast_valid;
    end

    // SEQUENCE
    always_ff @(posedge clk) begin
        if (reset) begin
            state <= E_IDLE;
            queue_head <= '0;
            snapshot <= '0;
            forwarded_outstanding <= 8'h0;
            wait_remaining <= 8'h0;
            set_queue_error <= 1'b0;
            set_status_error <= 1'b0;
            set_wait_complete <= 1'b0;
        end else begin
            set_queue_error <= 1'b0;
            set_status_error <= 1'b0;
            set_wait_complete <= 1'b0;
            snapshot <= snapshot & ~released;

            forwarded_outstanding <= forwarded_outstanding + 8'((forward_push | group_push)) - 8'(done_seen);
            if (done_seen && (wait_remaining != 8'h0)) begin
                wait_remaining <= wait_remaining - 8'h1;
            end

            case (state)
                E_IDLE: begin
                    if (queue_enable && !queue_error && !set_queue_error && (queue_head != queue_tail)) begin
                        state <= E_FETCH;
                    end
                end

                E_FETCH: begin
                    if (fetch_grant) begin
                        state <= E_FETCH_WAIT;
                    end
                end

                E_FETCH_WAIT: begin
                    if (fetch_valid) begin
                        descriptor <= fetch_data;
                        if (fetch_response[1]) begin
                            set_queue_error <= 1'b1;
                            state <= E_IDLE;
                        end else begin
                            state <= E_DECODE;
                        end
                    end
                end

                // A descriptor read with DW 0 in IQA is rejected like an
                // unknown type, with IQH left at it.
                E_DECODE: begin
                    if (!known_type || !queue_wide) begin
                        set_queue_error <= 1'b1;
                        state <= E_IDLE;
                    end else if (broadcast_type) begin
                        state <= E_HOLD;
                    end else if (forwarded_type) begin
                        snapshot <= produced & ~released;
                        state <= E_FORWARD;
                    end else if (wait_type) begin
                        snapshot <= (busy | produced) & ~released;
                        wait_remaining <= forwarded_outstanding + 8'((forward_push | group_push)) - 8'(done_seen);
                        state <= E_WAIT;
                    end else begin
                        state <= E_ADVANCE;
                    end
                end

                E_HOLD: begin
                    if (!(|restarted_twice)) begin
                        state <= E_NEAR;
                    end
                end

                E_NEAR: begin
                    state <= E_FAR;
                end

                E_FAR: begin
                    state <= E_CLEAR;
                end

                E_CLEAR: begin
                    snapshot <= produced & ~released;
                    if (forwarded_type) begin
                        state <= E_FORWARD;
                    end else begin
                        state <= E_ADVANCE;
                    end
                end

                E_FORWARD: begin
                    if (forward_push) begin
                        state <= E_ADVANCE;
                    end
                end

                E_WAIT: begin
                    if ((snapshot == '0) && (wait_remaining == 8'h0)) begin
                        if (wait_status) begin
                            state <= E_STATUS;
                        end else begin
                            set_wait_complete <= wait_interrupt;
                            state <= E_ADVANCE;
                        end
                    end
                end

                E_STATUS: begin
                    if (status_grant) begin
                        state <= E_STATUS_WAIT;
                    end
                end

                E_STATUS_WAIT: begin
                    if (status_done) begin
                        set_status_error <= status_response[1];
                        set_wait_complete <= wait_interrupt;
                        state <= E_ADVANCE;
                    end
                end

                default: begin
                    queue_head <= head_next;
                    state <= E_IDLE;
                end
            endcase
        end
    end

endmodule
