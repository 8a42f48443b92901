// Page request writer: one 32-byte descriptor in the page request queue per request.
module page_request_writer
    import iommu_pkg::*;
(
    input  logic          clk,
    input  logic          reset,

    // PORT
    input  logic          port_valid,
    output logic          port_ready,
    input  logic [15:0]   port_sid,
    input  logic          port_pasid_valid,
    input  logic [19:0]   port_pasid,
    input  logic [51:0]   port_address,
    input  logic          port_read,
    input  logic          port_write,
    input  logic          port_exec,
    input  logic          port_priv,
    input  logic          port_last,
    input  logic [8:0]    port_group,

    // REGISTERS
    input  logic [51:12]  queue_base,
    input  logic [2:0]    queue_size,
    input  logic [18:5]   queue_head,
    output logic [18:5]   queue_tail,
    output logic          set_pending,
    output logic          set_overflow,
    output logic          set_write_error,

    // MEMORY WRITE
    output logic          write_request,
    output logic [51:5]   write_address,
    output logic [255:0]  write_data,
    input  logic          write_grant,
    input  logic          write_done,
    input  logic [1:0]    write_response,

    // PAGE GROUP RESPONSE
    output logic          group_request,
    output logic [127:0]  group_descriptor,
    input  logic          group_grant
);

    typedef enum logic [2:0] {
        P_IDLE,
        P_CHECK,
        P_WRITE,
        P_WRITE_WAIT,
        P_GROUP
    } state_t;

    state_t state;

    // HELD REQUEST
    // Ready is high for one cycle and then low while the request in the
    // held registers is examined, so ready comes from a flop.
    logic        held_valid;
    logic [15:0] held_sid;
    logic        held_pasid_valid;
    logic [19:0] held_pasid;
    logic [51:0] held_address;
    logic        held_read;
    logic        held_write;
    logic        held_exec;
    logic        held_priv;
    logic        held_last;
    logic [8:0]  held_group;

    always_ff @(posedge clk) begin
        if (port_ready) begin
            held_sid <= port_sid;
            held_pasid_valid <= port_pasid_valid;
            held_pasid <= port_pasid;
            held_address <= port_address;
            held_read <= port_read;
            held_write <= port_write;
            held_exec <= port_exec;
            held_priv <= port_priv;
            held_last <= port_last;
            held_group <= port_group;
        end
    end

    // DESCRIPTORS
    logic [18:5] tail_mask;
    logic [18:5] tail_next;
    logic        queue_full;

    assign tail_mask = (14'h80 << queue_size) - 14'd1;
    assign tail_next = (queue_tail + 14'd1) & tail_mask;
    assign queue_full = (tail_next == (queue_head & tail_mask));

    always_comb begin
        write_data = '0;
        write_data[1:0] = 2'd1;
        write_data[8] = held_pasid_valid;
        write_data[31:16] = held_sid;
        write_data[51:32] = held_pasid;
        write_data[52] = held_exec;
        write_data[53] = held_priv;
        write_data[64] = held_read;
        write_data[65] = held_write;
        write_data[66] = held_last;
        write_data[75:67] = held_group;
        write_data[127:76] = held_address;
    end

    always_comb begin
        group_descriptor = '0;
        group_descriptor[3:0] = DESCRIPTOR_GROUP_RESPONSE;
        group_descriptor[4] = held_pasid_valid;
        group_descriptor[31:16] = held_sid;
        group_descriptor[51:32] = held_pasid;
        group_descriptor[72:64] = held_group;
    end

    assign write_address = {queue_base, 7'h0} + 47'(queue_tail);
    assign write_request = (state == P_WRITE);
    assign group_request = (state == P_GROUP);

    // SEQUENCE
    always_ff @(posedge clk) begin
        if (reset) begin
            state <= P_IDLE;
            port_ready <= 1'b0;
            held_valid <= 1'b0;
            queue_tail <= '0;
            set_pending <= 1'b0;
            set_overflow <= 1'b0;
            set_write_error <= 1'b0;
        end else begin
            set_pending <= 1'b0;
            set_overflow <= 1'b0;
            set_write_error <= 1'b0;
            port_ready <= 1'b0;

            if (port_ready) begin
                held_valid <= port_valid;
            end

            case (state)
                P_IDLE: begin
                    if (held_valid) begin
                        held_valid <= 1'b0;
                        state <= P_CHECK;
                    end else if (!port_ready) begin
                        port_ready <= 1'b1;
                    end
                end

                P_CHECK: begin
                    if (queue_full) begin
                        set_overflow <= 1'b1;
                        if (held_last) begin
                            state <= P_GROUP;
                        end else begin
                            state <= P_IDLE;
                        end
                    end else begin
                        state <= P_WRITE;
                    end
                end

                P_WRITE: begin
                    if (write_grant) begin
                        state <= P_WRITE_WAIT;
                    end
                end

                P_WRITE_WAIT: begin
                    // A last request lost to an error response is answered
                    // here, as on overflow, since software never sees it.
                    if (write_done) begin
                        if (write_response[1]) begin
                            set_write_error <= 1'b1;
                            if (held_last) begin
                                state <= P_GROUP;
                            end else begin
                                state <= P_IDLE;
                            end
                        end else begin
                            queue_tail <= tail_next;
                            set_pending <= 1'b1;
                            state <= P_IDLE;
                        end
                    end
                end

                default: begin
                    if (group_grant) begin
                        state <= P_IDLE;
                    end
                end
            endcase
        end
    end

endmodule
