// Round-robin choice among the walk slots for one slot chain.
module slot_arbiter
    import iommu_pkg::*;
#(
    parameter bit REGISTERED = 1'b0     // choice from a flop, a cycle after the request
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic [WALK_SLOTS-1:0] request,
    input  logic                  ready,      // port can load a request
    output logic [WALK_SLOTS-1:0] choice,     // selects the slot chain
    output logic                  take
);

    if (!REGISTERED) begin : direct
        round_robin_arbiter #(
            .WIDTH (WALK_SLOTS)
        ) u_arbiter (
            .clk     (clk),
            .reset   (reset),
            .request (request),
            .advance (take),
            .grant   (choice)
        );

        assign take = (|request) & ready;
    end else begin : staged
        // The choice for the next cycle is made among the requests that are
        // not taken in this one, so a request waits at least one cycle and
        // the chain starts from a flop. A chosen slot that drops its
        // request, as a stale slot does, is not taken.
        logic [WALK_SLOTS-1:0] priority_mask;
        logic [WALK_SLOTS-1:0] mask_next;
        logic [WALK_SLOTS-1:0] candidates;
        logic [WALK_SLOTS-1:0] masked;
        logic [WALK_SLOTS-1:0] choice_next;

        assign take = (|(choice & request)) & ready;
        assign candidates = take ? (request & ~choice) : request;
        assign mask_next = take ? ~((choice << 1) - WALK_SLOTS'(1)) : priority_mask;
        assign masked = candidates & mask_next;
        assign choice_next = (|masked) ? (masked & (~masked + WALK_SLOTS'(1)))
                                       : (candidates & (~candidates + WALK_SLOTS'(1)));

        always_ff @(posedge clk) begin
            if (reset) begin
                priority_mask <= '1;
                choice <= '0;
            end else begin
                priority_mask <= mask_next;
                choice <= choice_next;
            end
        end
    end

endmodule
