module ctu_clocks (
  input  wire clk_sys,
  input  wire clk_ro,
  input  wire hclk,
  input  wire scan_clk,
  input  wire scan_en,
  input  wire test_mode,
  input  wire rst_sys_n,
  input  wire rst_ro_n,
  input  wire hresetn,
  output wire clk_sys_root,
  output wire clk_ro_root,
  output wire hclk_root,
  output wire rst_sys_sync_n,
  output wire rst_joint_sys_n,
  output wire rst_joint_ro_n,
  output wire hrst_sync_n,
  output wire sys_reset_hclk,
  output wire ro_reset_hclk
);

  // domain roots
  ctu_clock_ctrl u_clkctl_sys (
    .clk       (clk_sys),
    .rst_n     (rst_sys_n),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_root  (clk_sys_root)
  );

  ctu_clock_ctrl u_clkctl_ro (
    .clk       (clk_ro),
    .rst_n     (rst_ro_n),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_root  (clk_ro_root)
  );

  ctu_clock_mux u_hclk_mux (
    .clk0    (hclk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (hclk_root)
  );

  // domain resets
  wire rst_both_n;

  assign rst_both_n = rst_sys_n & rst_ro_n;

  ctu_reset_sync u_rst_sys (
    .clk       (clk_sys_root),
    .rst_in_n  (rst_sys_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sys_sync_n)
  );

  ctu_reset_sync u_rst_joint_sys (
    .clk       (clk_sys_root),
    .rst_in_n  (rst_both_n),
    .test_mode (test_mode),
    .rst_out_n (rst_joint_sys_n)
  );

  ctu_reset_sync u_rst_joint_ro (
    .clk       (clk_ro_root),
    .rst_in_n  (rst_both_n),
    .test_mode (test_mode),
    .rst_out_n (rst_joint_ro_n)
  );

  ctu_reset_sync u_rst_ahb (
    .clk       (hclk_root),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (hrst_sync_n)
  );

  // reset flags seen by the register bank
  wire sys_out_of_reset_hclk;
  wire ro_out_of_reset_hclk;

  // the flags only feed status and the bank's handshake control, so they keep their synchronizer in test
  // mode too; a pin clears them at once, and the bank reads them through synchronizers of its own
  ctu_reset_sync u_rst_sys_flag (
    .clk       (hclk_root),
    .rst_in_n  (rst_sys_n),
    .test_mode (1'b0),
    .rst_out_n (sys_out_of_reset_hclk)
  );

  ctu_reset_sync u_rst_ro_flag (
    .clk       (hclk_root),
    .rst_in_n  (rst_both_n),
    .test_mode (1'b0),
    .rst_out_n (ro_out_of_reset_hclk)
  );

  assign sys_reset_hclk = ~sys_out_of_reset_hclk;
  assign ro_reset_hclk = ~ro_out_of_reset_hclk;

endmodule
