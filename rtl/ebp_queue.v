module ebp_queue (
    input clk,
    input reset,

    input push_valid,
    input [63:0] push_data,
    output queue_read,

    output rf_wen,
    output [6:0] rf_waddr,
    output [63:0] rf_wdata,
    output reg rf_ren,
    output reg [6:0] rf_raddr,
    input [63:0] rf_rdata,

    input [63:0] slot_present,
    input pop,
    output head_valid,
    output head_empty,
    output head_first,
    output head_last,
    output head_mark,
    output head_hit,
    output [7:0] head_set,
    output [5:0] head_slot,
    output head_present
);

// entry fields: slot, set, hit, mark, last, first, empty
localparam WIDTH = 19;

// one entry per cycle through three read stages
localparam DEPTH = 5;

reg [7:0] write_pointer;
reg [7:0] read_pointer;

// prefetch buffer in front of the consume stage, entry 0 is the head
reg [DEPTH-1:0] buffer_valid;
reg [DEPTH-1:0] buffer_present;
reg [WIDTH-1:0] buffer_entry [0:DEPTH-1];
reg [2:0] buffer_count;

reg read_sent;
reg read_done;
reg landed_valid;
reg [WIDTH-1:0] landed_entry;

// write side, straight from the lookup's registers
assign rf_wen = push_valid;
assign rf_waddr = write_pointer[6:0];
assign rf_wdata = push_data;

always @(posedge clk) begin
    if (reset) begin
        write_pointer <= 8'd0;
    end else begin
        write_pointer <= write_pointer + {7'd0, push_valid};
    end
end

// read side: an entry whose write is on the pins can be read from the next edge on
wire available = (write_pointer != read_pointer) | push_valid;
wire room = ({1'b0, buffer_count} + {3'd0, read_sent} + {3'd0, read_done} + {3'd0, landed_valid}) < DEPTH;
wire read_issue = available & room;

assign queue_read = read_issue;

always @(posedge clk) begin
    if (reset) begin
        rf_ren <= 1'b0;
        read_pointer <= 8'd0;
        read_sent <= 1'b0;
        read_done <= 1'b0;
        landed_valid <= 1'b0;
    end else begin
        rf_ren <= read_issue;
        read_pointer <= read_pointer + {7'd0, read_issue};
        read_sent <= read_issue;
        read_done <= read_sent;
        landed_valid <= read_done;
    end
end

// the macro output is registered before its slot selects a present bit
always @(posedge clk) begin
    if (read_done) begin
        landed_entry <= rf_rdata[WIDTH-1:0];
    end
end

always @(posedge clk) begin
    rf_raddr <= read_pointer[6:0];
end

// buffer: shift on pop, append the landed entry; present bits follow the tracker
reg [DEPTH-1:0] shifted_valid;
reg [DEPTH-1:0] shifted_present;
reg [WIDTH-1:0] shifted_entry [0:DEPTH-1];
reg [2:0] shifted_count;
integer j;

always @(*) begin
    for (j = 0; j < DEPTH; j = j + 1) begin
        if (pop) begin
            if (j < DEPTH - 1) begin
                shifted_valid[j] = buffer_valid[j + 1];
                shifted_present[j] = buffer_present[j + 1] | slot_present[buffer_entry[j + 1][18:13]];
                shifted_entry[j] = buffer_entry[j + 1];
            end else begin
                shifted_valid[j] = 1'b0;
                shifted_present[j] = 1'b0;
                shifted_entry[j] = buffer_entry[j];
            end
        end else begin
            shifted_valid[j] = buffer_valid[j];
            shifted_present[j] = buffer_present[j] | slot_present[buffer_entry[j][18:13]];
            shifted_entry[j] = buffer_entry[j];
        end
    end
    shifted_count = buffer_count - {2'd0, pop};
end

always @(posedge clk) begin
    for (j = 0; j < DEPTH; j = j + 1) begin
        if (reset) begin
            buffer_valid[j] <= 1'b0;
        end else if (landed_valid & (shifted_count == j[2:0])) begin
            buffer_valid[j] <= 1'b1;
        end else begin
            buffer_valid[j] <= shifted_valid[j];
        end
    end
    if (reset) begin
        buffer_count <= 3'd0;
    end else begin
        buffer_count <= shifted_count + {2'd0, landed_valid};
    end
end

always @(posedge clk) begin
    for (j = 0; j < DEPTH; j = j + 1) begin
        if (landed_valid & (shifted_count == j[2:0])) begin
            buffer_entry[j] <= landed_entry;
            buffer_present[j] <= slot_present[landed_entry[18:13]];
        end else begin
            buffer_entry[j] <= shifted_entry[j];
            buffer_present[j] <= shifted_present[j];
        end
    end
end

assign head_valid = buffer_valid[0];
assign head_empty = buffer_entry[0][0];
assign head_first = buffer_entry[0][1];
assign head_last = buffer_entry[0][2];
assign head_mark = buffer_entry[0][3];
assign head_hit = buffer_entry[0][4];
assign head_set = buffer_entry[0][12:5];
assign head_slot = buffer_entry[0][18:13];
assign head_present = buffer_present[0];

endmodule
