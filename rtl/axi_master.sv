// AXI4 master shared by the walk slots, the invalidation engine and the page request writer.
module axi_master
    import iommu_pkg::*;
(
    input  logic                                 clk,
    input  logic                                 reset,

    // SLOT READS
    input  logic [WALK_SLOTS-1:0]                read_request,
    output logic [WALK_SLOTS-1:0]                read_grant,
    output logic [WALK_SLOTS-1:0]                read_choice,
    input  read_access_t                         read_access,

    // DESCRIPTOR FETCH
    input  logic                                 fetch_request,
    input  logic [51:5]                          fetch_address,
    output logic                                 fetch_grant,

    // SLOT WRITES
    input  logic [WALK_SLOTS-1:0]                write_request,
    output logic [WALK_SLOTS-1:0]                write_grant,
    output logic [WALK_SLOTS-1:0]                write_choice,
    input  write_access_t                        write_access,

    // PAGE REQUEST AND STATUS WRITES
    input  logic                                 page_write_request,
    input  logic [51:5]                          page_write_address,
    input  logic [255:0]                         page_write_data,
    output logic                                 page_write_grant,
    input  logic                                 status_write_request,
    input  logic [51:2]                          status_write_address,
    input  logic [31:0]                          status_write_data,
    output logic                                 status_write_grant,

    // READ RESULTS
    output read_lane_t                           read_lane,
    output logic                                 beat_valid,
    output logic [SLOT_BITS-1:0]                 beat_slot,
    output logic [WALK_SLOTS-1:0]                beat_choice,
    output logic                                 beat_pasid,
    output logic [191:0]                         beat_data,
    output logic [1:0]                           beat_response,
    input  logic                                 beat_take,
    output logic                                 fetch_valid,
    output logic [127:0]                         fetch_data,
    output logic [1:0]                           fetch_response,

    // WRITE RESPONSES
    output write_response_t                      write_response,
    output logic                                 page_write_done,
    output logic                                 status_write_done,
    output logic [1:0]                           done_response,

    // AXI PORT
    output logic                                 axi_arvalid,
    input  logic                                 axi_arready,
    output logic [51:0]                          axi_araddr,
    output logic [4:0]                           axi_arid,
    output logic                                 axi_arlock,
    input  logic                                 axi_rvalid,
    output logic                                 axi_rready,
    input  logic [4:0]                           axi_rid,
    input  logic [255:0]                         axi_rdata,
    input  logic [1:0]                           axi_rresp,
    output logic                                 axi_awvalid,
    input  logic                                 axi_awready,
    output logic [51:0]                          axi_awaddr,
    output logic [4:0]                           axi_awid,
    output logic                                 axi_awlock,
    output logic                                 axi_wvalid,
    input  logic                                 axi_wready,
    output logic [255:0]                         axi_wdata,
    output logic [31:0]                          axi_wstrb,
    input  logic                                 axi_bvalid,
    output logic                                 axi_bready,
    input  logic [4:0]                           axi_bid,
    input  logic [1:0]                           axi_bresp
);

    // AR ARBITER
    // The descriptor fetch goes ahead of the slots. Each granted slot read
    // records its lane and its fill flags under its ID. The slot chain
    // selects read_access by the unqualified choice.
    logic [SLOT_BITS-1:0]  read_slot;
    logic                  ar_can_push;
    logic                  ar_push;
    logic [57:0]           ar_push_data;
    logic                  slot_read_push;
    logic [1:0]            lane_of_id [WALK_SLOTS];
    logic                  fill_of_id [WALK_SLOTS];
    logic                  pasid_of_id [WALK_SLOTS];

    slot_arbiter u_read_arbiter (
        .clk     (clk),
        .reset   (reset),
        .request (read_request),
        .ready   (ar_can_push & ~fetch_request),
        .choice  (read_choice),
        .take    (slot_read_push)
    );

    assign read_grant = slot_read_push ? read_choice : '0;
    assign read_slot = slot_index(read_choice);
    assign fetch_grant = fetch_request & ar_can_push;
    assign ar_push = fetch_grant | slot_read_push;

    always_comb begin
        if (fetch_request) begin
            ar_push_data = {fetch_address, 5'b00000, ID_QUEUE, 1'b0};
        end else begin
            ar_push_data = {read_access.address[51:5], 5'b00000, 5'(read_slot), read_access.lock};
        end
    end

    // ID RECORD
    // A granted read's lane and flags go into the ID tables one cycle after
    // the push, which keeps the tables' write decode off the slot chain.
    // Its beat reaches the port two cycles after the push at the earliest,
    // and is looked up there.
    logic                 record_valid;
    logic [SLOT_BITS-1:0] record_slot;
    logic [1:0]           record_lane;
    logic                 record_fill;
    logic                 record_pasid;

    always_ff @(posedge clk) begin
        if (reset) begin
            record_valid <= 1'b0;
        end else begin
            record_valid <= slot_read_push;
        end
    end

    always_ff @(posedge clk) begin
        record_slot <= read_slot;
        record_lane <= read_access.address[4:3];
        record_fill <= read_access.fill;
        record_pasid <= read_access.pasid;
    end

    always_ff @(posedge clk) begin
        if (record_valid) begin
            lane_of_id[record_slot] <= record_lane;
            fill_of_id[record_slot] <= record_fill;
            pasid_of_id[record_slot] <= record_pasid;
        end
    end

    output_buffer #(
        .WIDTH (58)
    ) u_ar_buffer (
        .clk       (clk),
        .reset     (reset),
        .push      (ar_push),
        .push_data (ar_push_data),
        .can_push  (ar_can_push),
        .ready     (axi_arready),
        .valid     (axi_arvalid),
        .data      ({axi_araddr, axi_arid, axi_arlock}),
        .taken     ()
    );

    // R BUFFER AND DISPATCH
    logic                 head_valid;
    logic [278:0]         head_data;
    logic [4:0]           head_id;
    logic [1:0]           head_response;
    logic [255:0]         head_beat;
    logic                 head_is_slot;
    logic [SLOT_BITS-1:0] head_slot;
    logic                 head_to_fill;
    logic                 head_pop;
    logic [63:0]          head_lane;
    logic [1:0]           head_lane_select;
    logic [WALK_SLOTS-1:0] head_choice;
    logic                 head_fill;
    logic                 head_pasid;

    // ARRIVAL LOOKUP
    // A beat takes its lane, its flags and its decoded slot as it enters the
    // buffer, so the lane select and the entry chain select at the head come
    // from flops.
    logic                  arrival_is_slot;
    logic [WALK_SLOTS-1:0] arrival_choice;
    logic [1:0]            arrival_lane;
    logic                  arrival_fill;
    logic                  arrival_pasid;

    assign arrival_is_slot = (axi_rid < 5'(WALK_SLOTS));
    assign arrival_lane = arrival_is_slot ? lane_of_id[axi_rid[SLOT_BITS-1:0]] : 2'd0;
    assign arrival_fill = arrival_is_slot & fill_of_id[axi_rid[SLOT_BITS-1:0]];
    assign arrival_pasid = arrival_is_slot & pasid_of_id[axi_rid[SLOT_BITS-1:0]];
    assign arrival_choice = WALK_SLOTS'(1) << axi_rid[SLOT_BITS-1:0];

    input_buffer #(
        .WIDTH (279)
    ) u_read_buffer (
        .clk        (clk),
        .reset      (reset),
        .in_valid   (axi_rvalid),
        .in_data    ({arrival_choice, arrival_lane, arrival_fill, arrival_pasid, axi_rid, axi_rresp, axi_rdata}),
        .ready      (axi_rready),
        .head_valid (head_valid),
        .head_data  (head_data),
        .pop        (head_pop)
    );

    assign head_choice = head_data[278:267];
    assign head_lane_select = head_data[266:265];
    assign head_fill = head_data[264];
    assign head_pasid = head_data[263];
    assign head_id = head_data[262:258];
    assign head_response = head_data[257:256];
    assign head_beat = head_data[255:0];
    assign head_is_slot = (head_id < 5'(WALK_SLOTS));
    assign head_slot = head_id[SLOT_BITS-1:0];
    assign head_to_fill = head_fill;
    assign head_pop = head_valid & (~head_to_fill | beat_take);

    always_comb begin
        case (head_lane_select)
            2'd0: head_lane = head_beat[63:0];
            2'd1: head_lane = head_beat[127:64];
            2'd2: head_lane = head_beat[191:128];
            default: head_lane = head_beat[255:192];
        endcase
    end

    assign beat_valid = head_valid & head_to_fill;
    assign beat_slot = head_slot;
    assign beat_choice = head_choice;
    assign beat_pasid = head_pasid;
    assign beat_data = head_beat[191:0];
    assign beat_response = head_response;

    assign fetch_valid = head_valid & (head_id == ID_QUEUE);
    assign fetch_data = head_beat[127:0];
    assign fetch_response = head_response;

    logic                 lane_valid;
    logic [SLOT_BITS-1:0] lane_slot;
    logic [1:0]           lane_response;
    logic [63:0]          lane_data;

    always_ff @(posedge clk) begin
        if (reset) begin
            lane_valid <= 1'b0;
        end else begin
            lane_valid <= head_valid & head_is_slot & ~head_to_fill;
        end
    end

    always_ff @(posedge clk) begin
        lane_slot <= head_slot;
        lane_response <= head_response;
        lane_data <= head_lane;
    end

    assign read_lane.valid = lane_valid;
    assign read_lane.slot = lane_slot;
    assign read_lane.response = lane_response;
    assign read_lane.data = lane_data;

    // AW AND W ARBITER
    // The status write goes first, then the page request writer, then the
    // slots. Address and data are pushed together, so W never waits for AW.
    // The slot choice is registered, since the chain that it selects ends in
    // the W register at the east edge. Writes are not part of a common
    // translation, so the extra cycle costs no throughput.
    logic [SLOT_BITS-1:0]  write_slot;
    logic                  aw_can_push;
    logic                  w_can_push;
    logic                  write_space;
    logic                  slot_write_push;
    logic                  write_push;
    logic [57:0]           aw_push_data;
    logic [287:0]          w_push_data;
    logic [1:0]            slot_lane;

    slot_arbiter #(
        .REGISTERED (1'b1)
    ) u_write_arbiter (
        .clk     (clk),
        .reset   (reset),
        .request (write_request),
        .ready   (write_space & ~status_write_request & ~page_write_request),
        .choice  (write_choice),
        .take    (slot_write_push)
    );

    assign write_grant = slot_write_push ? write_choice : '0;

    assign write_slot = slot_index(write_choice);
    assign slot_lane = write_access.address[4:3];
    assign write_space = aw_can_push & w_can_push;
    assign status_write_grant = status_write_request & write_space;
    assign page_write_grant = page_write_request & write_space & ~status_write_request;
    assign write_push = status_write_grant | page_write_grant | slot_write_push;

    always_comb begin
        if (status_write_request) begin
            aw_push_data = {status_write_address[51:5], 5'b00000, ID_QUEUE, 1'b0};
            w_push_data = {{8{status_write_data}}, 32'(32'hf << {status_write_address[4:2], 2'b00})};
        end else if (page_write_request) begin
            aw_push_data = {page_write_address, 5'b00000, ID_PAGE_REQUEST, 1'b0};
            w_push_data = {page_write_data, 32'hffff_ffff};
        end else begin
            aw_push_data = {write_access.address[51:5], 5'b00000, 5'(write_slot), 1'b1};
            w_push_data = {{4{write_access.entry}}, 32'(32'hff << {slot_lane, 3'b000})};
        end
    end

    output_buffer #(
        .WIDTH (58)
    ) u_aw_buffer (
        .clk       (clk),
        .reset     (reset),
        .push      (write_push),
        .push_data (aw_push_data),
        .can_push  (aw_can_push),
        .ready     (axi_awready),
        .valid     (axi_awvalid),
        .data      ({axi_awaddr, axi_awid, axi_awlock}),
        .taken     ()
    );

    output_buffer #(
        .WIDTH (288)
    ) u_w_buffer (
        .clk       (clk),
        .reset     (reset),
        .push      (write_push),
        .push_data (w_push_data),
        .can_push  (w_can_push),
        .ready     (axi_wready),
        .valid     (axi_wvalid),
        .data      ({axi_wdata, axi_wstrb}),
        .taken     ()
    );

    // B REGISTER
    logic       b_valid;
    logic [4:0] b_id;
    logic [1:0] b_response;

    always_ff @(posedge clk) begin
        if (reset) begin
            axi_bready <= 1'b0;
            b_valid <= 1'b0;
        end else begin
            axi_bready <= 1'b1;
            b_valid <= axi_bvalid & axi_bready;
        end
    end

    always_ff @(posedge clk) begin
        b_id <= axi_bid;
        b_response <= axi_bresp;
    end

    assign write_response.valid = b_valid & (b_id < 5'(WALK_SLOTS));
    assign write_response.slot = b_id[SLOT_BITS-1:0];
    assign write_response.response = b_response;
    assign page_write_done = b_valid & (b_id == ID_PAGE_REQUEST);
    assign status_write_done = b_valid & (b_id == ID_QUEUE);
    assign done_response = b_response;

endmodule
