module wl_xbar_input (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         link_up,
    input  wire         flush,

    // crossbar transmit port
    input  wire [9:0]   xbar_tx_req,
    input  wire [69:0]  xbar_tx_req_credits,
    output reg          xbar_tx_abort,
    input  wire         xbar_tx_valid,
    output reg          xbar_tx_ready,
    input  wire [127:0] xbar_tx_data,
    input  wire         xbar_tx_eop,
    input  wire [1:0]   xbar_tx_dwords,

    // registered requests and grants
    output reg  [9:0]   request,
    output reg  [69:0]  request_credits,
    output wire         abort_next,
    input  wire         grant,
    input  wire [3:0]   grant_class,
    output reg          grant_done,

    // configuration words
    output wire         command_valid,
    input  wire         command_ready,
    output wire [44:0]  command_data,

    // packets toward the striper
    output reg          txp_valid,
    input  wire         txp_ready,
    output reg  [127:0] txp_data,
    output reg          txp_sop,
    output reg          txp_eop,
    output reg  [1:0]   txp_dwords,
    output reg  [3:0]   txp_vl
);

    localparam [1:0] ROUTE_DROP = 2'd0;
    localparam [1:0] ROUTE_CONFIG = 2'd1;
    localparam [1:0] ROUTE_STRIPER = 2'd2;

    // abort after reset
    reg abort_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abort_stage <= 1'b1;
            xbar_tx_abort <= 1'b1;
        end else begin
            abort_stage <= 1'b0;
            xbar_tx_abort <= abort_stage;
        end
    end

    assign abort_next = abort_stage;

    // request registers; a request seen while xbar_tx_abort is high is dropped here, ahead of
    // every register that holds it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 10'd0;
        end else begin
            request <= xbar_tx_req & {10{~xbar_tx_abort}};
        end
    end

    always @(posedge clk) begin
        request_credits <= xbar_tx_req_credits;
    end

    // grant queue, oldest first
    reg [1:0] queue_count;
    reg [3:0] queue_class0;
    reg [3:0] queue_class1;
    reg       queue_drop0;
    reg       queue_drop1;
    wire      link_lost = flush | ~link_up;
    wire      queue_pop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 2'd0;
            queue_class0 <= 4'd0;
            queue_class1 <= 4'd0;
            queue_drop0 <= 1'b0;
            queue_drop1 <= 1'b0;
        end else begin
            queue_drop0 <= queue_drop0 | link_lost;
            queue_drop1 <= queue_drop1 | link_lost;

            if (queue_pop) begin
                queue_class0 <= queue_class1;
                queue_drop0 <= queue_drop1 | link_lost;
            end

            if (grant) begin
                if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
                    queue_class0 <= grant_class;
                    queue_drop0 <= link_lost;
                end else begin
                    queue_class1 <= grant_class;
                    queue_drop1 <= link_lost;
                end
            end

            queue_count <= queue_count + {1'b0, grant} - {1'b0, queue_pop};
        end
    end

    // Port stage. The word, its eop and dwords are captured in every cycle without an enable,
    // and the handshake is registered apart, so xbar_tx_valid drives two flops and no write
    // enable of the buffer or the next xbar_tx_ready. The buffer behind takes the word a cycle
    // later from these registers.
    reg [127:0] port_data;
    reg [1:0]   port_dwords;
    reg         port_eop;
    reg         port_valid;
    wire        port_push = xbar_tx_valid & xbar_tx_ready;

    // a valid gap inside a packet is seen here, at the port, because the buffers
    // behind can hide a short one from the striper
    reg port_in_packet;
    reg port_gap;
    reg port_gap_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_in_packet <= 1'b0;
            port_gap <= 1'b0;
            port_valid <= 1'b0;
        end else begin
            port_valid <= port_push;
            if (port_push) begin
                port_in_packet <= ~xbar_tx_eop;
                port_gap <= 1'b0;
            end else if (port_in_packet && !xbar_tx_valid) begin
                port_gap <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        port_data <= xbar_tx_data;
        port_dwords <= xbar_tx_dwords;
        port_eop <= xbar_tx_eop;
        port_gap_word <= port_gap;
    end

    // Ownership. A word belongs to a grant when it was accepted after the grant was given: in the
    // cycle after a word is accepted, port_valid holds it, and the grant of the cycle in which it
    // was accepted is still in grant_delayed, outside the count of grants whose packet has not
    // begun. A word that starts no granted packet and continues none belongs to no grant.
    reg       grant_delayed;
    reg [1:0] grants_unstarted;
    reg       owned_packet;
    wire      port_owned = owned_packet | (grants_unstarted != 2'd0);
    wire      packet_start = port_valid & ~owned_packet & (grants_unstarted != 2'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_delayed <= 1'b0;
            grants_unstarted <= 2'd0;
            owned_packet <= 1'b0;
        end else begin
            grant_delayed <= grant;
            grants_unstarted <= grants_unstarted + {1'b0, grant_delayed} - {1'b0, packet_start};
            if (port_valid) begin
                owned_packet <= port_owned & ~port_eop;
            end
        end
    end

    // Input buffer of three entries, written from the port stage. xbar_tx_ready is decided a
    // cycle ahead without knowing whether the crossbar sends in the current cycle, so it counts
    // a word for every cycle in which ready is high: the buffer, the port stage and that word
    // stay within three entries, and ready stays high while words leave as fast as they come.
    reg [127:0] buffer_data [0:2];
    reg [1:0]   buffer_dwords [0:2];
    reg [2:0]   buffer_eop;
    reg [2:0]   buffer_gap;
    reg [2:0]   buffer_owned;
    reg [1:0]   write_pointer;
    reg [1:0]   read_pointer;
    reg [1:0]   buffer_count;
    wire        buffer_push = port_valid;
    wire        buffer_pop;
    wire [1:0]  buffer_count_next = buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop};
    wire [2:0]  held_next = {1'b0, buffer_count_next} + {2'b0, xbar_tx_ready};

    always @(posedge clk) begin
        if (buffer_push) begin
            buffer_data[write_pointer] <= port_data;
            buffer_dwords[write_pointer] <= port_dwords;
            buffer_eop[write_pointer] <= port_eop;
            buffer_gap[write_pointer] <= port_gap_word;
            buffer_owned[write_pointer] <= port_owned;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            buffer_count <= 2'd0;
            xbar_tx_ready <= 1'b0;
        end else begin
            if (buffer_push) begin
                write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
            end
            if (buffer_pop) begin
                read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
            end
            buffer_count <= buffer_count_next;
            xbar_tx_ready <= ~abort_stage & (held_next <= 3'd2);
        end
    end

    // routing of the head word
    wire         head_valid = buffer_count != 2'd0;
    wire [127:0] head_data = buffer_data[read_pointer];
    wire [1:0]   head_dwords = buffer_dwords[read_pointer];
    wire         head_eop = buffer_eop[read_pointer];
    wire         head_gap = buffer_gap[read_pointer];
    wire         head_owned = buffer_owned[read_pointer];
    reg          in_packet;
    reg  [1:0]   packet_route;
    reg  [1:0]   first_route;
    wire [1:0]   head_route;
    reg          skid_valid;
    wire         head_take;

    always @(*) begin
        if (!head_owned) begin
            first_route = ROUTE_DROP;
        end else if (queue_class0 == 4'd9) begin
            first_route = ROUTE_CONFIG;
        end else if (!link_lost && !queue_drop0) begin
            first_route = ROUTE_STRIPER;
        end else begin
            first_route = ROUTE_DROP;
        end
    end

    // a packet cut by a link-down or by a valid gap is drained, and the striper
    // completes its frame with fill
    wire       striper_cut = link_lost | (head_valid & head_gap);
    wire [1:0] middle_route = (striper_cut && packet_route == ROUTE_STRIPER) ? ROUTE_DROP : packet_route;

    assign head_route = in_packet ? middle_route : first_route;
    assign head_take = (head_route == ROUTE_DROP) |
                       (head_route == ROUTE_CONFIG & command_ready) |
                       (head_route == ROUTE_STRIPER & ~skid_valid);
    assign buffer_pop = head_valid & head_take;
    assign queue_pop = buffer_pop & head_eop & head_owned;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_packet <= 1'b0;
            packet_route <= ROUTE_DROP;
            grant_done <= 1'b0;
        end else begin
            if (buffer_pop) begin
                in_packet <= ~head_eop & head_owned;
                packet_route <= head_route;
            end else if (in_packet) begin
                packet_route <= middle_route;
            end
            grant_done <= queue_pop;
        end
    end

    assign command_valid = head_valid & (head_route == ROUTE_CONFIG);
    assign command_data = {head_data[127:112], head_data[29:28], head_data[26:0]};

    // skid buffer toward the striper
    wire         striper_load = head_valid & (head_route == ROUTE_STRIPER) & ~skid_valid;
    wire [3:0]   head_vl = (queue_class0 == 4'd8) ? 4'd15 : queue_class0;
    reg  [127:0] skid_data;
    reg          skid_sop;
    reg          skid_eop;
    reg  [1:0]   skid_dwords;
    reg  [3:0]   skid_vl;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            txp_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (link_lost) begin
            txp_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (!txp_valid || txp_ready) begin
            txp_valid <= skid_valid | striper_load;
            skid_valid <= 1'b0;
        end else if (striper_load) begin
            skid_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!txp_valid || txp_ready) begin
            if (skid_valid) begin
                txp_data <= skid_data;
                txp_sop <= skid_sop;
                txp_eop <= skid_eop;
                txp_dwords <= skid_dwords;
                txp_vl <= skid_vl;
            end else begin
                txp_data <= head_data;
                txp_sop <= ~in_packet;
                txp_eop <= head_eop;
                txp_dwords <= head_dwords;
                txp_vl <= head_vl;
            end
        end
        if (striper_load) begin
            skid_data <= head_data;
            skid_sop <= ~in_packet;
            skid_eop <= head_eop;
            skid_dwords <= head_dwords;
            skid_vl <= head_vl;
        end
    end

endmodule
