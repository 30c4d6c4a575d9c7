// Chip top: the 80-pad ring around tarawa_core
module tarawa_abc (
    input  wire        core_clk,
    input  wire        adc_clk,
    input  wire        host_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [15:0] adc_a,
    input  wire [15:0] adc_b,
    input  wire        adc_push,
    input  wire        adc_blank,
    input  wire        adc_mode,
    input  wire [3:0]  cmd_data,
    input  wire        cmd_frame,
    output wire        rd_clk,
    output wire        rd_valid,
    output wire [7:0]  rd_data,
    output wire        host_ready,
    output wire        host_error
);

    wire        core_clk_in;
    wire        adc_clk_in;
    wire        host_clk_in;
    wire        rst_n_in;
    wire        scan_en_in;
    wire        test_mode_in;
    wire [15:0] adc_a_in;
    wire [15:0] adc_b_in;
    wire        adc_push_in;
    wire        adc_blank_in;
    wire        adc_mode_in;
    wire [3:0]  cmd_data_in;
    wire        cmd_frame_in;
    wire        core_clk_pad;
    wire        adc_clk_pad;
    wire        host_clk_pad;
    wire        rst_n_pad;
    wire        scan_en_pad;
    wire        test_mode_pad;
    wire [15:0] adc_a_pad;
    wire [15:0] adc_b_pad;
    wire        adc_push_pad;
    wire        adc_blank_pad;
    wire        adc_mode_pad;
    wire [3:0]  cmd_data_pad;
    wire        cmd_frame_pad;
    wire        rd_clk_out;
    wire        rd_valid_out;
    wire [7:0]  rd_data_out;
    wire        host_ready_out;
    wire        host_error_out;

    // Input ports reach their pads through a wire of their own. The kit's pad
    // models declare pad as inout, and Verilator refuses an input port there.
    assign core_clk_pad = core_clk;
    assign adc_clk_pad = adc_clk;
    assign host_clk_pad = host_clk;
    assign rst_n_pad = rst_n;
    assign scan_en_pad = scan_en;
    assign test_mode_pad = test_mode;
    assign adc_a_pad = adc_a;
    assign adc_b_pad = adc_b;
    assign adc_push_pad = adc_push;
    assign adc_blank_pad = adc_blank;
    assign adc_mode_pad = adc_mode;
    assign cmd_data_pad = cmd_data;
    assign cmd_frame_pad = cmd_frame;

    // Pad supply pins are left open here. The pad Liberty has them as supply
    // pins only, and the flow's global connections join them by name.

    // West edge, from the north-west corner
    sg13g2_IOPadIn pad_adc_clk (.pad(adc_clk_pad), .p2c(adc_clk_in));
    sg13g2_IOPadIn pad_adc_a_15 (.pad(adc_a_pad[15]), .p2c(adc_a_in[15]));
    sg13g2_IOPadIn pad_adc_a_14 (.pad(adc_a_pad[14]), .p2c(adc_a_in[14]));
    sg13g2_IOPadIn pad_adc_a_13 (.pad(adc_a_pad[13]), .p2c(adc_a_in[13]));
    sg13g2_IOPadIn pad_adc_a_12 (.pad(adc_a_pad[12]), .p2c(adc_a_in[12]));
    (* keep *) sg13g2_IOPadVdd pad_vdd_w0 ();
    sg13g2_IOPadIn pad_adc_a_11 (.pad(adc_a_pad[11]), .p2c(adc_a_in[11]));
    sg13g2_IOPadIn pad_adc_a_10 (.pad(adc_a_pad[10]), .p2c(adc_a_in[10]));
    sg13g2_IOPadIn pad_adc_a_9 (.pad(adc_a_pad[9]), .p2c(adc_a_in[9]));
    sg13g2_IOPadIn pad_adc_a_8 (.pad(adc_a_pad[8]), .p2c(adc_a_in[8]));
    (* keep *) sg13g2_IOPadIOVdd pad_iovdd_w0 ();
    sg13g2_IOPadIn pad_adc_a_7 (.pad(adc_a_pad[7]), .p2c(adc_a_in[7]));
    sg13g2_IOPadIn pad_adc_a_6 (.pad(adc_a_pad[6]), .p2c(adc_a_in[6]));
    sg13g2_IOPadIn pad_adc_a_5 (.pad(adc_a_pad[5]), .p2c(adc_a_in[5]));
    sg13g2_IOPadIn pad_adc_a_4 (.pad(adc_a_pad[4]), .p2c(adc_a_in[4]));
    (* keep *) sg13g2_IOPadVss pad_vss_w0 ();
    sg13g2_IOPadIn pad_adc_a_3 (.pad(adc_a_pad[3]), .p2c(adc_a_in[3]));
    sg13g2_IOPadIn pad_adc_a_2 (.pad(adc_a_pad[2]), .p2c(adc_a_in[2]));
    sg13g2_IOPadIn pad_adc_a_1 (.pad(adc_a_pad[1]), .p2c(adc_a_in[1]));
    sg13g2_IOPadIn pad_adc_a_0 (.pad(adc_a_pad[0]), .p2c(adc_a_in[0]));

    // North edge, from the north-west corner
    sg13g2_IOPadIn pad_adc_b_15 (.pad(adc_b_pad[15]), .p2c(adc_b_in[15]));
    sg13g2_IOPadIn pad_adc_b_14 (.pad(adc_b_pad[14]), .p2c(adc_b_in[14]));
    sg13g2_IOPadIn pad_adc_b_13 (.pad(adc_b_pad[13]), .p2c(adc_b_in[13]));
    sg13g2_IOPadIn pad_adc_b_12 (.pad(adc_b_pad[12]), .p2c(adc_b_in[12]));
    (* keep *) sg13g2_IOPadVdd pad_vdd_n0 ();
    sg13g2_IOPadIn pad_adc_b_11 (.pad(adc_b_pad[11]), .p2c(adc_b_in[11]));
    sg13g2_IOPadIn pad_adc_b_10 (.pad(adc_b_pad[10]), .p2c(adc_b_in[10]));
    sg13g2_IOPadIn pad_adc_b_9 (.pad(adc_b_pad[9]), .p2c(adc_b_in[9]));
    sg13g2_IOPadIn pad_adc_b_8 (.pad(adc_b_pad[8]), .p2c(adc_b_in[8]));
    (* keep *) sg13g2_IOPadIOVdd pad_iovdd_n0 ();
    sg13g2_IOPadIn pad_adc_b_7 (.pad(adc_b_pad[7]), .p2c(adc_b_in[7]));
    sg13g2_IOPadIn pad_adc_b_6 (.pad(adc_b_pad[6]), .p2c(adc_b_in[6]));
    sg13g2_IOPadIn pad_adc_b_5 (.pad(adc_b_pad[5]), .p2c(adc_b_in[5]));
    sg13g2_IOPadIn pad_adc_b_4 (.pad(adc_b_pad[4]), .p2c(adc_b_in[4]));
    (* keep *) sg13g2_IOPadIOVss pad_iovss_n0 ();
    sg13g2_IOPadIn pad_adc_b_3 (.pad(adc_b_pad[3]), .p2c(adc_b_in[3]));
    sg13g2_IOPadIn pad_adc_b_2 (.pad(adc_b_pad[2]), .p2c(adc_b_in[2]));
    sg13g2_IOPadIn pad_adc_b_1 (.pad(adc_b_pad[1]), .p2c(adc_b_in[1]));
    sg13g2_IOPadIn pad_adc_b_0 (.pad(adc_b_pad[0]), .p2c(adc_b_in[0]));
    (* keep *) sg13g2_IOPadVss pad_vss_n0 ();

    // East edge, from the south-east corner
    sg13g2_IOPadIn pad_cmd_data_0 (.pad(cmd_data_pad[0]), .p2c(cmd_data_in[0]));
    sg13g2_IOPadIn pad_cmd_data_1 (.pad(cmd_data_pad[1]), .p2c(cmd_data_in[1]));
    sg13g2_IOPadIn pad_cmd_data_2 (.pad(cmd_data_pad[2]), .p2c(cmd_data_in[2]));
    sg13g2_IOPadIn pad_cmd_data_3 (.pad(cmd_data_pad[3]), .p2c(cmd_data_in[3]));
    sg13g2_IOPadIn pad_cmd_frame (.pad(cmd_frame_pad), .p2c(cmd_frame_in));
    sg13g2_IOPadIn pad_host_clk (.pad(host_clk_pad), .p2c(host_clk_in));
    (* keep *) sg13g2_IOPadIOVss pad_iovss_e0 ();
    sg13g2_IOPadOut30mA pad_rd_data_0 (.pad(rd_data[0]), .c2p(rd_data_out[0]));
    sg13g2_IOPadOut30mA pad_rd_data_1 (.pad(rd_data[1]), .c2p(rd_data_out[1]));
    (* keep *) sg13g2_IOPadIOVdd pad_iovdd_e0 ();
    sg13g2_IOPadOut30mA pad_rd_data_2 (.pad(rd_data[2]), .c2p(rd_data_out[2]));
    sg13g2_IOPadOut30mA pad_rd_data_3 (.pad(rd_data[3]), .c2p(rd_data_out[3]));
    sg13g2_IOPadOut30mA pad_rd_valid (.pad(rd_valid), .c2p(rd_valid_out));
    sg13g2_IOPadOut30mA pad_rd_clk (.pad(rd_clk), .c2p(rd_clk_out));
    sg13g2_IOPadOut30mA pad_rd_data_4 (.pad(rd_data[4]), .c2p(rd_data_out[4]));
    sg13g2_IOPadOut30mA pad_rd_data_5 (.pad(rd_data[5]), .c2p(rd_data_out[5]));
    (* keep *) sg13g2_IOPadIOVss pad_iovss_e1 ();
    sg13g2_IOPadOut30mA pad_rd_data_6 (.pad(rd_data[6]), .c2p(rd_data_out[6]));
    sg13g2_IOPadOut30mA pad_rd_data_7 (.pad(rd_data[7]), .c2p(rd_data_out[7]));
    (* keep *) sg13g2_IOPadIOVdd pad_iovdd_e1 ();

    // South edge, from the south-west corner
    sg13g2_IOPadIn pad_core_clk (.pad(core_clk_pad), .p2c(core_clk_in));
    sg13g2_IOPadIn pad_adc_push (.pad(adc_push_pad), .p2c(adc_push_in));
    sg13g2_IOPadIn pad_adc_blank (.pad(adc_blank_pad), .p2c(adc_blank_in));
    sg13g2_IOPadIn pad_adc_mode (.pad(adc_mode_pad), .p2c(adc_mode_in));
    (* keep *) sg13g2_IOPadVdd pad_vdd_s0 ();
    (* keep *) sg13g2_IOPadVss pad_vss_s0 ();
    (* keep *) sg13g2_IOPadVdd pad_vdd_s1 ();
    (* keep *) sg13g2_IOPadVss pad_vss_s1 ();
    (* keep *) sg13g2_IOPadIOVdd pad_iovdd_s0 ();
    sg13g2_IOPadIn pad_rst_n (.pad(rst_n_pad), .p2c(rst_n_in));
    sg13g2_IOPadIn pad_scan_en (.pad(scan_en_pad), .p2c(scan_en_in));
    sg13g2_IOPadIn pad_test_mode (.pad(test_mode_pad), .p2c(test_mode_in));
    (* keep *) sg13g2_IOPadIOVss pad_iovss_s0 ();
    (* keep *) sg13g2_IOPadVdd pad_vdd_s2 ();
    (* keep *) sg13g2_IOPadVss pad_vss_s2 ();
    (* keep *) sg13g2_IOPadVdd pad_vdd_s3 ();
    (* keep *) sg13g2_IOPadVss pad_vss_s3 ();
    (* keep *) sg13g2_IOPadIOVss pad_iovss_s1 ();
    sg13g2_IOPadOut30mA pad_host_ready (.pad(host_ready), .c2p(host_ready_out));
    sg13g2_IOPadOut30mA pad_host_error (.pad(host_error), .c2p(host_error_out));
    tarawa_core u_core (
        .core_clk   (core_clk_in),
        .adc_clk    (adc_clk_in),
        .host_clk   (host_clk_in),
        .rst_n      (rst_n_in),
        .scan_en    (scan_en_in),
        .test_mode  (test_mode_in),
        .adc_a      (adc_a_in),
        .adc_b      (adc_b_in),
        .adc_push   (adc_push_in),
        .adc_blank  (adc_blank_in),
        .adc_mode   (adc_mode_in),
        .cmd_data   (cmd_data_in),
        .cmd_frame  (cmd_frame_in),
        .rd_clk     (rd_clk_out),
        .rd_valid   (rd_valid_out),
        .rd_data    (rd_data_out),
        .host_ready (host_ready_out),
        .host_error (host_error_out)
    );

endmodule
