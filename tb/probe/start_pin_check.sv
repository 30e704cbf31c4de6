// ============================================================================
// start_pin_check.sv : reset order at the compute start pin register
// ============================================================================

// Power-on reset of legal length, functional mode
module start_pin_environment (
    input wire clk,
    input wire rst_n,
    input wire test_mode
);

    reg [3:0] age = 4'd0;

    always @(posedge clk) begin
        if (age != 4'd15)
            age <= age + 4'd1;
    end

    formal_hold u_functional (.value(!test_mode));
    formal_hold u_power_on   (.value(age >= 4'd8 || !rst_n));

endmodule

// Seen from the partition
module start_pin_check (
    input wire clk,
    input wire part_rst_n,
    input wire reg_start
);

    reg [3:0] age          = 4'd0;
    reg       reset_before = 1'b0;
    reg       reset_twice  = 1'b0;

    always @(posedge clk) begin
        if (age != 4'd15)
            age <= age + 4'd1;
        reset_before <= !part_rst_n;
        reset_twice  <= reset_before;
    end

    // A reset of the compute side lasts at least two edges, and from its
    // second edge on the start pin register's input is 0. The first three
    // edges still carry the power-up values of the reset registers.
    wire settled = age >= 4'd3;

    formal_claim u_held_two_edges (.clk(clk), .value(!settled || !(reset_before && !reset_twice) || !part_rst_n));
    formal_claim u_start_clear    (.clk(clk), .value(!settled || !(reset_before && !part_rst_n) || !reg_start));

endmodule

bind epn_top  start_pin_environment u_start_pin_environment (.clk(clk), .rst_n(rst_n), .test_mode(test_mode));
bind epn_part start_pin_check       u_start_pin_check       (.clk(clk), .part_rst_n(part_rst_n), .reg_start(reg_start));
