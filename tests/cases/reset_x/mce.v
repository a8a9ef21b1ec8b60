module mce (clk_core, rst_core_n, code_data, code_valid, drive_data, fbrx_clk0, fbrx0_data, fbrx0_valid,
    fbrx_clk1, fbrx1_data, fbrx1_valid, hclk, hresetn, hsel, haddr, htrans, hwrite, hsize, hwdata, hready,
    hreadyout, hresp, hrdata, scan_en, test_mode, scan_in, scan_out);
 input clk_core;
 input rst_core_n;
 input [111:0] code_data;
 input code_valid;
 output [631:0] drive_data;
 input fbrx_clk0;
 input [23:0] fbrx0_data;
 input fbrx0_valid;
 input fbrx_clk1;
 input [23:0] fbrx1_data;
 input fbrx1_valid;
 input hclk;
 input hresetn;
 input hsel;
 input [11:0] haddr;
 input [1:0] htrans;
 input hwrite;
 input [2:0] hsize;
 input [31:0] hwdata;
 input hready;
 output hreadyout;
 output hresp;
 output [31:0] hrdata;
 input scan_en;
 input test_mode;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire tie_low;
 wire tie_high;
 wire toggle;

 TIELOx1_ASAP7_75t_R low (.L(tie_low));
 TIEHIx1_ASAP7_75t_R high (.H(tie_high));

 // hresp comes from a flop that no reset reaches and that only toggles, so it stays unknown.
 DFFHQNx1_ASAP7_75t_R response (.CLK(hclk), .D(toggle), .QN(toggle));
 BUFx2_ASAP7_75t_R response_buffer (.A(toggle), .Y(hresp));

 assign drive_data = {632{tie_low}};
 assign hreadyout = tie_high;
 assign hrdata = {32{tie_low}};
 assign scan_out = {16{tie_low}};
endmodule
