// Request intake: takes rc_req, allocates a walk slot and issues the cache lookups.
module request_intake
    import iommu_pkg::*;
(
    input  logic                             clk,
    input  logic                             reset,
    output logic                             phase,
    input  logic                             hold,
    input  logic                             translation_enable,

    // PORT
    input  logic                             port_valid,
    output logic                             port_ready,
    input  request_t                         port_request,

    // SLOTS
    input  logic [WALK_SLOTS-1:0]            occupied,
    input  logic                             release_valid,
    input  logic [SLOT_BITS-1:0]             release_slot,
    input  logic [WALK_SLOTS-1:0]            lookup_request,
    output logic [WALK_SLOTS-1:0]            restart_choice,
    input  lookup_key_t                      restart_key,
    output logic                             allocate_valid,
    output logic [SLOT_BITS-1:0]             allocate_slot,
    output logic                             allocate_translate,
    output request_t                         allocate_request,
    output logic                             lookup_grant_valid,
    output logic [SLOT_BITS-1:0]             lookup_grant_slot,

    // CACHE LOOKUP
    output logic                             lookup_valid,
    output logic [15:0]                      lookup_sid,
    output logic [19:0]                      lookup_pasid,
    output logic [SLOT_BITS-1:0]             due_slot
);

    // PHASE
    // Lookups own the tag macros in phase 1 and the entry macros in phase 0.
    always_ff @(posedge clk) begin
        if (reset) begin
            phase <= 1'b0;
        end else begin
            phase <= ~phase;
        end
    end

    // HELD REQUEST
    // The port registers load whenever ready is high, so their enable is
    // our own flop and not the valid input.
    logic     held_valid;
    request_t held_request;

    always_ff @(posedge clk) begin
        if (port_ready) begin
            held_request <= port_request;
        end
    end

    // RESTART LOOKUPS
    // The slot chain selects restart_key by the unqualified choice.
    logic                  restart_load;
    logic                  restart_valid;
    logic [SLOT_BITS-1:0]  restart_slot;
    logic [15:0]           restart_sid;
    logic [19:0]           restart_pasid;

    // Restart requests are taken in phase 0 only, after the slot granted in
    // the previous phase 1 has dropped its request. The choice comes from a
    // flop, since restarts are rare and the chain is long.
    slot_arbiter #(
        .REGISTERED (1'b1)
    ) u_restart_arbiter (
        .clk     (clk),
        .reset   (reset),
        .request (lookup_request),
        .ready   (~phase & ~restart_valid),
        .choice  (restart_choice),
        .take    (restart_load)
    );

    always_ff @(posedge clk) begin
        if (restart_load) begin
            restart_slot <= slot_index(restart_choice);
            restart_sid <= restart_key.sid;
            restart_pasid <= restart_key.pasid;
        end
    end

    // ISSUE
    // Lookups read the tag macros in phase 1. A new request goes ahead of a
    // restart, and a waiting restart keeps ready low until it has issued.
    logic                  issue_new;
    logic                  issue_restart;
    logic [WALK_SLOTS-1:0] free;
    logic [WALK_SLOTS-1:0] free_soon;
    logic [WALK_SLOTS-1:0] free_choice;
    logic [WALK_SLOTS-1:0] free_after;

    assign issue_new = phase & ~hold & held_valid;
    assign issue_restart = phase & ~hold & ~held_valid & restart_valid;
    // A slot released in this cycle is idle from the next one. It counts as
    // free for the ready decision, but never for an allocation in this cycle.
    assign free = ~occupied;
    assign free_soon = free | (release_valid ? (WALK_SLOTS'(1) << release_slot) : '0);
    assign free_choice = free & (~free + WALK_SLOTS'(1));
    assign free_after = issue_new ? (free_soon & ~free_choice) : free_soon;

    assign allocate_valid = issue_new;
    assign allocate_slot = slot_index(free_choice);
    assign allocate_translate = translation_enable;
    assign allocate_request = held_request;
    assign lookup_grant_valid = issue_restart;
    assign lookup_grant_slot = restart_slot;
    assign lookup_valid = (issue_new & translation_enable) | issue_restart;
    assign lookup_sid = issue_new ? held_request.sid : restart_sid;
    assign lookup_pasid = issue_new ? (held_request.pasid_valid ? held_request.pasid : 20'h0) : restart_pasid;

    // The slot of each lookup follows the cache stages up to the entry read.
    logic [1:0][SLOT_BITS-1:0] lookup_slot;

    always_ff @(posedge clk) begin
        lookup_slot[0] <= issue_new ? allocate_slot : restart_slot;
        lookup_slot[1] <= lookup_slot[0];
    end

    assign due_slot = lookup_slot[1];

    always_ff @(posedge clk) begin
        if (reset) begin
            held_valid <= 1'b0;
            restart_valid <= 1'b0;
            port_ready <= 1'b0;
        end else begin
            if (port_ready) begin
                held_valid <= port_valid;
            end else if (issue_new) begin
                held_valid <= 1'b0;
            end

            if (restart_load) begin
                restart_valid <= 1'b1;
            end else if (issue_restart) begin
                restart_valid <= 1'b0;
            end

            port_ready <= phase
                        & (~held_valid | issue_new)
                        & (~restart_valid | issue_restart)
                        & (|free_after);
        end
    end

endmodule
