// Completion queue: round-robin from finished slots to the rc_cpl port.
module completion_queue
    import iommu_pkg::*;
(
    input  logic                          clk,
    input  logic                          reset,

    // SLOTS
    input  logic [WALK_SLOTS-1:0]         completion_request,
    output logic [WALK_SLOTS-1:0]         completion_grant,
    output logic [WALK_SLOTS-1:0]         choice,
    input  completion_t                   chosen_completion,
    output logic                          release_valid,
    output logic [SLOT_BITS-1:0]          release_slot,

    // PORT
    output logic                          port_valid,
    input  logic                          port_ready,
    output completion_t                   port_completion
);

    logic [SLOT_BITS-1:0]  chosen_slot;
    logic                  can_push;
    logic                  push;
    logic                  taken;
    logic [SLOT_BITS-1:0]  port_slot;

    slot_arbiter u_arbiter (
        .clk     (clk),
        .reset   (reset),
        .request (completion_request),
        .ready   (can_push),
        .choice  (choice),
        .take    (push)
    );

    // The slot chain selects chosen_completion by the unqualified choice.
    assign completion_grant = push ? choice : '0;
    assign chosen_slot = slot_index(choice);

    output_buffer #(
        .WIDTH (SLOT_BITS + $bits(completion_t))
    ) u_buffer (
        .clk       (clk),
        .reset     (reset),
        .push      (push),
        .push_data ({chosen_slot, chosen_completion}),
        .can_push  (can_push),
        .ready     (port_ready),
        .valid     (port_valid),
        .data      ({port_slot, port_completion}),
        .taken     (taken)
    );

    // A slot is freed one cycle after its completion is taken at the port.
    always_ff @(posedge clk) begin
        if (reset) begin
            release_valid <= 1'b0;
        end else begin
            release_valid <= taken;
        end
    end

    always_ff @(posedge clk) begin
        release_slot <= port_slot;
    end

endmodule
