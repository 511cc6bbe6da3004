// reset_domains_good.v with two spare clusters, one spare's output driving an inverter

module photinia (core_clk, adc_clk, host_clk, rst_n, test_mode, scan_en, scan_out);
    input core_clk;
    input adc_clk;
    input host_clk;
    input rst_n;
    input test_mode;
    input scan_en;
    output scan_out;

    wire core_clk_in;
    wire adc_clk_in;
    wire host_clk_in;
    wire rst_n_in;
    wire test_mode_in;
    wire scan_en_in;
    wire high;
    wire core_trunk;
    wire core_gated;
    wire core_meta;
    wire core_stable;
    wire core_rst_n;
    wire core_rst_buffered;
    wire core_rst_inverted;
    wire core_rst_restored;
    wire host_meta;
    wire host_stable;
    wire host_rst_n;
    wire adc_meta;
    wire adc_stable;
    wire adc_rst_n;
    wire enable;
    wire count;
    wire hunting;
    wire free;
    wire host_bit;
    wire adc_bit;

    sg13g2_IOPadIn pad_south_core_clk (.pad(core_clk), .p2c(core_clk_in));
    sg13g2_IOPadIn pad_west_adc_clk (.pad(adc_clk), .p2c(adc_clk_in));
    sg13g2_IOPadIn pad_south_host_clk (.pad(host_clk), .p2c(host_clk_in));
    sg13g2_IOPadIn pad_south_rst_n (.pad(rst_n), .p2c(rst_n_in));
    sg13g2_IOPadIn pad_south_test_mode (.pad(test_mode), .p2c(test_mode_in));
    sg13g2_IOPadIn pad_south_scan_en (.pad(scan_en), .p2c(scan_en_in));
    sg13g2_IOPadOut16mA pad_south_scan_out (.c2p(count), .pad(scan_out));
    sg13g2_tiehi tie_high (.L_HI(high));

    sg13g2_buf_8 core_clock_root (.A(core_clk_in), .X(core_trunk));
    sg13g2_slgcp_1 \core.buffer.gate.cell  (.CLK(core_trunk), .GATE(enable), .SCE(scan_en_in), .GCLK(core_gated));

    sg13g2_dfrbpq_1 \core.test_control.core_reset.meta$_DFF_PN0_  (.CLK(core_trunk), .D(high), .RESET_B(rst_n_in),
        .Q(core_meta));
    sg13g2_dfrbpq_1 \core.test_control.core_reset.stable$_DFF_PN0_  (.CLK(core_trunk), .D(core_meta),
        .RESET_B(rst_n_in), .Q(core_stable));
    sg13g2_mux2_1 core_reset_bypass (.A0(core_stable), .A1(rst_n_in), .S(test_mode_in), .X(core_rst_n));
    sg13g2_buf_4 core_reset_buffer (.A(core_rst_n), .X(core_rst_buffered));
    sg13g2_inv_2 core_reset_invert (.A(core_rst_buffered), .Y(core_rst_inverted));
    sg13g2_inv_2 core_reset_restore (.A(core_rst_inverted), .Y(core_rst_restored));

    sg13g2_dfrbpq_1 \core.registers.enable$_DFFE_PN0P_  (.CLK(core_trunk), .D(count), .RESET_B(core_rst_buffered),
        .Q(enable));
    sg13g2_dfrbpq_1 \core.buffer.count$_DFF_PN0_  (.CLK(core_gated), .D(free), .RESET_B(core_rst_restored),
        .Q(count));
    sg13g2_sdfbbp_1 \core.framer.hunting$_DFF_PN1_  (.CLK(core_gated), .D(count), .SCD(free), .SCE(scan_en_in),
        .RESET_B(high), .SET_B(core_rst_restored), .Q(hunting));
    sg13g2_dfrbpq_1 \core.mixer.free$_DFF_  (.CLK(core_trunk), .D(hunting), .RESET_B(high), .Q(free));

    sg13g2_dfrbpq_1 \core.test_control.host_reset.meta$_DFF_PN0_  (.CLK(host_clk_in), .D(high), .RESET_B(rst_n_in),
        .Q(host_meta));
    sg13g2_dfrbpq_1 \core.test_control.host_reset.stable$_DFF_PN0_  (.CLK(host_clk_in), .D(host_meta),
        .RESET_B(rst_n_in), .Q(host_stable));
    sg13g2_mux2_1 host_reset_bypass (.A0(host_stable), .A1(rst_n_in), .S(test_mode_in), .X(host_rst_n));
    sg13g2_dfrbpq_1 \core.link_transmit.bit$_DFF_PN0_  (.CLK(host_clk_in), .D(count), .RESET_B(host_rst_n),
        .Q(host_bit));

    sg13g2_dfrbpq_1 \core.test_control.adc_reset.meta$_DFF_PN0_  (.CLK(adc_clk_in), .D(high), .RESET_B(rst_n_in),
        .Q(adc_meta));
    sg13g2_dfrbpq_1 \core.test_control.adc_reset.stable$_DFF_PN0_  (.CLK(adc_clk_in), .D(adc_meta),
        .RESET_B(rst_n_in), .Q(adc_stable));
    sg13g2_mux2_1 adc_reset_bypass (.A0(adc_stable), .A1(rst_n_in), .S(test_mode_in), .X(adc_rst_n));
    sg13g2_dfrbpq_1 \core.capture.bit$_DFF_PN0_  (.CLK(adc_clk_in), .D(host_bit), .RESET_B(adc_rst_n),
        .Q(adc_bit));

    wire spare_00_a21oi_low;
    wire spare_00_buf4_low;
    wire spare_00_dff_low;
    wire spare_00_inv_0_low;
    wire spare_00_inv_1_low;
    wire spare_00_mux2_low;
    wire spare_00_nand2_0_low;
    wire spare_00_nand2_1_low;
    wire spare_00_nor2_0_low;
    wire spare_00_nor2_1_low;
    wire spare_00_xor2_low;
    wire spare_01_a21oi_low;
    wire spare_01_buf4_low;
    wire spare_01_dff_low;
    wire spare_01_inv_0_low;
    wire spare_01_inv_1_low;
    wire spare_01_mux2_low;
    wire spare_01_nand2_0_low;
    wire spare_01_nand2_0_y;
    wire spare_01_nand2_1_low;
    wire spare_01_nor2_0_low;
    wire spare_01_nor2_1_low;
    wire spare_01_xor2_low;

    sg13g2_nand2_1 spare_00_nand2_0 (.A(spare_00_nand2_0_low), .B(spare_00_nand2_0_low));
    sg13g2_tielo spare_00_nand2_0_tie (.L_LO(spare_00_nand2_0_low));
    sg13g2_nand2_1 spare_00_nand2_1 (.A(spare_00_nand2_1_low), .B(spare_00_nand2_1_low));
    sg13g2_tielo spare_00_nand2_1_tie (.L_LO(spare_00_nand2_1_low));
    sg13g2_nor2_1 spare_00_nor2_0 (.A(spare_00_nor2_0_low), .B(spare_00_nor2_0_low));
    sg13g2_tielo spare_00_nor2_0_tie (.L_LO(spare_00_nor2_0_low));
    sg13g2_nor2_1 spare_00_nor2_1 (.A(spare_00_nor2_1_low), .B(spare_00_nor2_1_low));
    sg13g2_tielo spare_00_nor2_1_tie (.L_LO(spare_00_nor2_1_low));
    sg13g2_inv_1 spare_00_inv_0 (.A(spare_00_inv_0_low));
    sg13g2_tielo spare_00_inv_0_tie (.L_LO(spare_00_inv_0_low));
    sg13g2_inv_1 spare_00_inv_1 (.A(spare_00_inv_1_low));
    sg13g2_tielo spare_00_inv_1_tie (.L_LO(spare_00_inv_1_low));
    sg13g2_mux2_1 spare_00_mux2 (.A0(spare_00_mux2_low), .A1(spare_00_mux2_low), .S(spare_00_mux2_low));
    sg13g2_tielo spare_00_mux2_tie (.L_LO(spare_00_mux2_low));
    sg13g2_a21oi_1 spare_00_a21oi (.A1(spare_00_a21oi_low), .A2(spare_00_a21oi_low), .B1(spare_00_a21oi_low));
    sg13g2_tielo spare_00_a21oi_tie (.L_LO(spare_00_a21oi_low));
    sg13g2_xor2_1 spare_00_xor2 (.A(spare_00_xor2_low), .B(spare_00_xor2_low));
    sg13g2_tielo spare_00_xor2_tie (.L_LO(spare_00_xor2_low));
    sg13g2_buf_4 spare_00_buf4 (.A(spare_00_buf4_low));
    sg13g2_tielo spare_00_buf4_tie (.L_LO(spare_00_buf4_low));
    sg13g2_dfrbp_1 spare_00_dff (.D(spare_00_dff_low), .CLK(spare_00_dff_low), .RESET_B(spare_00_dff_low));
    sg13g2_tielo spare_00_dff_tie (.L_LO(spare_00_dff_low));
    sg13g2_nand2_1 spare_01_nand2_0 (.A(spare_01_nand2_0_low), .B(spare_01_nand2_0_low), .Y(spare_01_nand2_0_y));
    sg13g2_tielo spare_01_nand2_0_tie (.L_LO(spare_01_nand2_0_low));
    sg13g2_nand2_1 spare_01_nand2_1 (.A(spare_01_nand2_1_low), .B(spare_01_nand2_1_low));
    sg13g2_tielo spare_01_nand2_1_tie (.L_LO(spare_01_nand2_1_low));
    sg13g2_nor2_1 spare_01_nor2_0 (.A(spare_01_nor2_0_low), .B(spare_01_nor2_0_low));
    sg13g2_tielo spare_01_nor2_0_tie (.L_LO(spare_01_nor2_0_low));
    sg13g2_nor2_1 spare_01_nor2_1 (.A(spare_01_nor2_1_low), .B(spare_01_nor2_1_low));
    sg13g2_tielo spare_01_nor2_1_tie (.L_LO(spare_01_nor2_1_low));
    sg13g2_inv_1 spare_01_inv_0 (.A(spare_01_inv_0_low));
    sg13g2_tielo spare_01_inv_0_tie (.L_LO(spare_01_inv_0_low));
    sg13g2_inv_1 spare_01_inv_1 (.A(spare_01_inv_1_low));
    sg13g2_tielo spare_01_inv_1_tie (.L_LO(spare_01_inv_1_low));
    sg13g2_mux2_1 spare_01_mux2 (.A0(spare_01_mux2_low), .A1(spare_01_mux2_low), .S(spare_01_mux2_low));
    sg13g2_tielo spare_01_mux2_tie (.L_LO(spare_01_mux2_low));
    sg13g2_a21oi_1 spare_01_a21oi (.A1(spare_01_a21oi_low), .A2(spare_01_a21oi_low), .B1(spare_01_a21oi_low));
    sg13g2_tielo spare_01_a21oi_tie (.L_LO(spare_01_a21oi_low));
    sg13g2_xor2_1 spare_01_xor2 (.A(spare_01_xor2_low), .B(spare_01_xor2_low));
    sg13g2_tielo spare_01_xor2_tie (.L_LO(spare_01_xor2_low));
    sg13g2_buf_4 spare_01_buf4 (.A(spare_01_buf4_low));
    sg13g2_tielo spare_01_buf4_tie (.L_LO(spare_01_buf4_low));
    sg13g2_dfrbp_1 spare_01_dff (.D(spare_01_dff_low), .CLK(spare_01_dff_low), .RESET_B(spare_01_dff_low));
    sg13g2_tielo spare_01_dff_tie (.L_LO(spare_01_dff_low));
    sg13g2_inv_1 \core.spare_user  (.A(spare_01_nand2_0_y));

endmodule
