`default_nettype none

// Edge reader with its deadline timer, for the reader testbench
module tb_edge_reader_top (
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    input  logic        parity,
    input  logic [15:0] edges_available,
    input  logic        frame_edges_final,
    input  logic [15:0] edges_total,
    input  logic        frame_last_pixel,
    input  logic [31:0] cfg_deadline,
    output logic        deadline_hit,
    output logic        req_valid,
    input  logic        req_ready,
    output logic        req_write,
    output logic [18:0] req_addr,
    output logic [35:0] req_wdata,
    input  logic        rsp_valid,
    input  logic [35:0] rsp_data,
    output logic [7:0]  edge_valid,
    input  logic [7:0]  edge_ready,
    output logic [9:0]  edge_x,
    output logic [8:0]  edge_y,
    output logic [8:0]  edge_angle,
    input  logic [7:0]  lane_idle,
    output logic [15:0] edges_voted,
    output logic        vote_done
);

    ght_vote_deadline deadline (
        .clk, .rst, .start, .frame_last_pixel, .cfg_deadline, .deadline_hit
    );

    ght_edge_reader reader (
        .clk, .rst, .start, .parity, .edges_available, .frame_edges_final, .edges_total,
        .deadline_hit, .req_valid, .req_ready, .req_write, .req_addr, .req_wdata, .rsp_valid,
        .rsp_data, .edge_valid, .edge_ready, .edge_x, .edge_y, .edge_angle, .lane_idle,
        .edges_voted, .vote_done
    );

endmodule

`default_nettype wire
