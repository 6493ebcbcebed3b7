module wl_rxbuf_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         push,
    input  wire [135:0] push_entry,
    input  wire         pop,
    output wire         head_valid,
    output wire [135:0] head_entry,
    output reg  [2:0]   count
);

    reg [135:0] slots [0:3];
    reg [1:0]   write_pointer;
    reg [1:0]   read_pointer;

    // entries
    always @(posedge clk) begin
        if (push) begin
            slots[write_pointer] <= push_entry;
        end
    end

    // pointers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= count + {2'b00, push} - {2'b00, pop};
        end
    end

    assign head_valid = (count != 3'd0);
    assign head_entry = slots[read_pointer];

endmodule
