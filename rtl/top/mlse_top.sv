// Top level of the MLSE detector slice: symbol path, tiles, decision path and south band.
module mlse_top #(
  parameter int ENGINES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    reg_clk,
  input  logic                    reg_rst_n,
  input  logic                    sym_valid,
  output logic                    sym_ready,
  input  logic [56*ENGINES-1:0]   sym_data,
  output logic                    dec_valid,
  input  logic                    dec_ready,
  output logic [16*ENGINES-1:0]   dec_data,
  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [11:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out
);
  localparam int DEPTH_IN = 4;
  localparam int DEPTH_OUT = 12;  // least depth that keeps one step a cycle

  logic                rst_link;
  logic                rst_core;
  logic                rst_west;
  logic                rst_east;
  logic                rst_south;
  logic [7:0]          rst_tile;
  logic                step_core;
  logic                step_west;
  logic                step_east;
  logic                step_south;
  logic [7:0]          step_tile;

  logic                push_in;
  logic [111:0]        word_head;
  logic                pop_out;
  logic [9:0]          boot_west;
  logic [9:0]          boot_east;

  logic [7:0]          read_req;
  logic [7:0][5:0]     read_macro;
  logic [7:0][7:0]     read_addr;
  logic [7:0][5:0]     second_macro;
  logic [7:0][7:0]     second_addr;
  logic [7:0]          second_req;
  logic [7:0]          read_load;
  logic [111:0]        read_word;
  logic [1:0]          second_load;
  logic [111:0]        second_word;
  logic [7:0]          second_take;
  logic [1:0][13:0]    second_symbol;

  logic [5:0]          symbuf_ce;
  logic [5:0]          symbuf_we;
  logic [5:0][7:0]     symbuf_addr;
  logic [111:0]        symbuf_wdata;
  logic [5:0]          symbuf_conflict;
  logic [5:0][127:0]   symbuf_rdata;
  logic [5:0][111:0]   symbuf_word;

  logic [7:0][13:0]    sym_a;
  logic [7:0]          start_a;
  logic [7:0][13:0]    sym_b;
  logic [7:0]          start_b;
  logic [7:0][3:0]     dec;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][3:0]     tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [63:0]         cst_i;
  logic [63:0]         cst_q;
  logic [7:0]          cst_load_a;
  logic [7:0]          cst_load_b;
  logic [7:0]          acc_take;
  logic [7:0]          acc_valid;
  logic [255:0]        acc_data;
  logic                init_done;

  logic [7:0]          write_req;
  logic [7:0][7:0]     write_addr;
  logic [7:0][63:0]    write_data;
  logic [1:0]          reorder_ce;
  logic [1:0]          reorder_we;
  logic [1:0][7:0]     reorder_addr;
  logic [63:0]         reorder_wdata;
  logic [1:0]          reorder_conflict;
  logic [1:0][63:0]    reorder_rdata;
  logic                push_out;
  logic [63:0]         push_word;

  // RESETS
  // The link outputs are cleared straight from the synchronizer, the core one
  // register later, each band and tile from its own copy after that.
  mlse_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (rst_link)
  );

  always_ff @(posedge clk) begin
    rst_core <= rst_link;
  end

  always_ff @(posedge clk) begin
    rst_west <= rst_core;
    rst_east <= rst_core;
    rst_south <= rst_core;
    rst_tile <= {8{rst_core}};
  end

  // STEP
  mlse_top_step #(
    .DEPTH_IN  (DEPTH_IN),
    .DEPTH_OUT (DEPTH_OUT)
  ) u_step (
    .clk     (clk),
    .rst     (rst_core),
    .push    (push_in),
    .pop_out (pop_out),
    .step    (step_core)
  );

  always_ff @(posedge clk) begin
    step_west <= step_core;
    step_east <= step_core;
    step_south <= step_core;
    step_tile <= {8{step_core}};
  end

  // INPUT
  mlse_top_input #(
    .WIDTH (112),
    .DEPTH (DEPTH_IN)
  ) u_input (
    .clk       (clk),
    .rst       (rst_west),
    .rst_link  (rst_link),
    .test_mode (test_mode),
    .init_done (init_done),
    .sym_valid (sym_valid),
    .sym_data  (sym_data),
    .sym_ready (sym_ready),
    .pop       (step_west),
    .push      (push_in),
    .head      (word_head)
  );

  // SYMBOL BUFFERS
  mlse_top_boot u_boot_west (
    .clk   (clk),
    .rst   (rst_west),
    .step  (step_west),
    .count (boot_west)
  );

  mlse_top_symbuf u_symbuf (
    .clk          (clk),
    .test_mode    (test_mode),
    .rst          (rst_west),
    .step         (step_west),
    .word         (word_head),
    .read_req     (read_req),
    .read_macro   (read_macro),
    .read_addr    (read_addr),
    .second_req   (second_req),
    .second_macro (second_macro),
    .second_addr  (second_addr),
    .ce           (symbuf_ce),
    .we           (symbuf_we),
    .addr         (symbuf_addr),
    .wdata        (symbuf_wdata),
    .conflict     (symbuf_conflict),
    .rdata        (symbuf_word),
    .read_load    (read_load),
    .read_word    (read_word),
    .second_load  (second_load),
    .second_word  (second_word)
  );

  mlse_sram_256x128 u_symbuf0 (
    .clk      (clk),
    .rst      (rst_west),
    .ce       (symbuf_ce[0]),
    .we       (symbuf_we[0]),
    .addr     (symbuf_addr[0]),
    .wdata    ({16'd0, symbuf_wdata}),
    .rdata    (symbuf_rdata[0]),
    .conflict (symbuf_conflict[0])
  );

  mlse_sram_256x128 u_symbuf1 (
    .clk      (clk),
    .rst      (rst_west),
    .ce       (symbuf_ce[1]),
    .we       (symbuf_we[1]),
    .addr     (symbuf_addr[1]),
    .wdata    ({16'd0, symbuf_wdata}),
    .rdata    (symbuf_rdata[1]),
    .conflict (symbuf_conflict[1])
  );

  mlse_sram_256x128 u_symbuf2 (
    .clk      (clk),
    .rst      (rst_west),
    .ce       (symbuf_ce[2]),
    .we       (symbuf_we[2]),
    .addr     (symbuf_addr[2]),
    .wdata    ({16'd0, symbuf_wdata}),
    .rdata    (symbuf_rdata[2]),
    .conflict (symbuf_conflict[2])
  );

  mlse_sram_256x128 u_symbuf3 (
    .clk      (clk),
    .rst      (rst_west),
    .ce       (symbuf_ce[3]),
    .we       (symbuf_we[3]),
    .addr     (symbuf_addr[3]),
    .wdata    ({16'd0, symbuf_wdata}),
    .rdata    (symbuf_rdata[3]),
    .conflict (symbuf_conflict[3])
  );

  mlse_sram_256x128 u_symbuf4 (
    .clk      (clk),
    .rst      (rst_west),
    .ce       (symbuf_ce[4]),
    .we       (symbuf_we[4]),
    .addr     (symbuf_addr[4]),
    .wdata    ({16'd0, symbuf_wdata}),
    .rdata    (symbuf_rdata[4]),
    .conflict (symbuf_conflict[4])
  );

  mlse_sram_256x128 u_symbuf5 (
    .clk      (clk),
    .rst      (rst_west),
    .ce       (symbuf_ce[5]),
    .we       (symbuf_we[5]),
    .addr     (symbuf_addr[5]),
    .wdata    ({16'd0, symbuf_wdata}),
    .rdata    (symbuf_rdata[5]),
    .conflict (symbuf_conflict[5])
  );

  // Bits 127..112 are written as zeros and never read back.
  always_comb begin
    for (int m = 0; m < 6; m++) begin
      symbuf_word[m] = symbuf_rdata[m][111:0];
    end
  end

  // LANES
  for (genvar g = 0; g < 8; g++) begin : g_lane
    mlse_top_lane #(
      .LANE (g)
    ) u_lane (
      .clk           (clk),
      .rst           (rst_west),
      .step          (step_west),
      .test_mode     (test_mode),
      .boot          (boot_west),
      .read_req      (read_req[g]),
      .read_macro    (read_macro[g]),
      .read_addr     (read_addr[g]),
      .second_req    (second_req[g]),
      .second_macro  (second_macro[g]),
      .second_addr   (second_addr[g]),
      .read_load     (read_load[g]),
      .read_word     (read_word),
      .second_take   (second_take[g]),
      .second_symbol (second_symbol[g % 2]),
      .sym_a         (sym_a[g]),
      .start_a       (start_a[g]),
      .sym_b         (sym_b[g]),
      .start_b       (start_b[g])
    );
  end

  // The second-read windows of lanes 7 and 0 overlap by seven steps, so even
  // and odd lanes have a serializer each.
  for (genvar p = 0; p < 2; p++) begin : g_second
    mlse_top_second u_second (
      .clk       (clk),
      .rst       (rst_west),
      .step      (step_west),
      .test_mode (test_mode),
      .hold_load (second_load[p]),
      .word      (second_word),
      .take      (second_take[p] | second_take[p+2] | second_take[p+4] | second_take[p+6]),
      .symbol    (second_symbol[p])
    );
  end

  // TILES
  mlse_tile u_tile0 (
    .clk        (clk),
    .rst        (rst_tile[0]),
    .step       (step_tile[0]),
    .sym_a      (sym_a[0]),
    .start_a    (start_a[0]),
    .sym_b      (sym_b[0]),
    .start_b    (start_b[0]),
    .cst_i      (cst_i),
    .cst_q      (cst_q),
    .cst_load_a (cst_load_a[0]),
    .cst_load_b (cst_load_b[0]),
    .acc_take   (acc_take[0]),
    .dec        (dec[0]),
    .acc_valid  (acc_valid[0]),
    .acc_data   (acc_data[31:0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({tile_scan_out[0][2], scan_in[1], tile_scan_out[0][0], scan_in[0]}),
    .scan_out   (tile_scan_out[0])
  );

  mlse_tile u_tile1 (
    .clk        (clk),
    .rst        (rst_tile[1]),
    .step       (step_tile[1]),
    .sym_a      (sym_a[1]),
    .start_a    (start_a[1]),
    .sym_b      (sym_b[1]),
    .start_b    (start_b[1]),
    .cst_i      (cst_i),
    .cst_q      (cst_q),
    .cst_load_a (cst_load_a[1]),
    .cst_load_b (cst_load_b[1]),
    .acc_take   (acc_take[1]),
    .dec        (dec[1]),
    .acc_valid  (acc_valid[1]),
    .acc_data   (acc_data[63:32]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({tile_scan_out[1][2], scan_in[3], tile_scan_out[1][0], scan_in[2]}),
    .scan_out   (tile_scan_out[1])
  );

  mlse_tile u_tile2 (
    .clk        (clk),
    .rst        (rst_tile[2]),
    .step       (step_tile[2]),
    .sym_a      (sym_a[2]),
    .start_a    (start_a[2]),
    .sym_b      (sym_b[2]),
    .start_b    (start_b[2]),
    .cst_i      (cst_i),
    .cst_q      (cst_q),
    .cst_load_a (cst_load_a[2]),
    .cst_load_b (cst_load_b[2]),
    .acc_take   (acc_take[2]),
    .dec        (dec[2]),
    .acc_valid  (acc_valid[2]),
    .acc_data   (acc_data[95:64]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({tile_scan_out[2][2], scan_in[5], tile_scan_out[2][0], scan_in[4]}),
    .scan_out   (tile_scan_out[2])
  );

  mlse_tile u_tile3 (
    .clk        (clk),
    .rst        (rst_tile[3]),
    .step       (step_tile[3]),
    .sym_a      (sym_a[3]),
    .start_a    (start_a[3]),
    .sym_b      (sym_b[3]),
    .start_b    (start_b[3]),
    .cst_i      (cst_i),
    .cst_q      (cst_q),
    .cst_load_a (cst_load_a[3]),
    .cst_load_b (cst_load_b[3]),
    .acc_take   (acc_take[3]),
    .dec        (dec[3]),
    .acc_valid  (acc_valid[3]),
    .acc_data   (acc_data[127:96]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({tile_scan_out[3][2], scan_in[7], tile_scan_out[3][0], scan_in[6]}),
    .scan_out   (tile_scan_out[3])
  );

  mlse_tile u_tile4 (
    .clk        (clk),
    .rst        (rst_tile[4]),
    .step       (step_tile[4]),
    .sym_a      (sym_a[4]),
    .start_a    (start_a[4]),
    .sym_b      (sym_b[4]),
    .start_b    (start_b[4]),
    .cst_i      (cst_i),
    .cst_q      (cst_q),
    .cst_load_a (cst_load_a[4]),
    .cst_load_b (cst_load_b[4]),
    .acc_take   (acc_take[4]),
    .dec        (dec[4]),
    .acc_valid  (acc_valid[4]),
    .acc_data   (acc_data[159:128]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({tile_scan_out[4][2], scan_in[9], tile_scan_out[4][0], scan_in[8]}),
    .scan_out   (tile_scan_out[4])
  );

  mlse_tile u_tile5 (
    .clk        (clk),
    .rst        (rst_tile[5]),
    .step       (step_tile[5]),
    .sym_a      (sym_a[5]),
    .start_a    (start_a[5]),
    .sym_b      (sym_b[5]),
    .start_b    (start_b[5]),
    .cst_i      (cst_i),
    .cst_q      (cst_q),
    .cst_load_a (cst_load_a[5]),
    .cst_load_b (cst_load_b[5]),
    .acc_take   (acc_take[5]),
    .dec        (dec[5]),
    .acc_valid  (acc_valid[5]),
    .acc_data   (acc_data[191:160]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({tile_scan_out[5][2], scan_in[11], tile_scan_out[5][0], scan_in[10]}),
    .scan_out   (tile_scan_out[5])
  );

  mlse_tile u_tile6 (
    .clk        (clk),
    .rst        (rst_tile[6]),
    .step       (step_tile[6]),
    .sym_a      (sym_a[6]),
    .start_a    (start_a[6]),
    .sym_b      (sym_b[6]),
    .start_b    (start_b[6]),
    .cst_i      (cst_i),
    .cst_q      (cst_q),
    .cst_load_a (cst_load_a[6]),
    .cst_load_b (cst_load_b[6]),
    .acc_take   (acc_take[6]),
    .dec        (dec[6]),
    .acc_valid  (acc_valid[6]),
    .acc_data   (acc_data[223:192]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({tile_scan_out[6][2], scan_in[13], tile_scan_out[6][0], scan_in[12]}),
    .scan_out   (tile_scan_out[6])
  );

  mlse_tile u_tile7 (
    .clk        (clk),
    .rst        (rst_tile[7]),
    .step       (step_tile[7]),
    .sym_a      (sym_a[7]),
    .start_a    (start_a[7]),
    .sym_b      (sym_b[7]),
    .start_b    (start_b[7]),
    .cst_i      (cst_i),
    .cst_q      (cst_q),
    .cst_load_a (cst_load_a[7]),
    .cst_load_b (cst_load_b[7]),
    .acc_take   (acc_take[7]),
    .dec        (dec[7]),
    .acc_valid  (acc_valid[7]),
    .acc_data   (acc_data[255:224]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({tile_scan_out[7][2], scan_in[15], tile_scan_out[7][0], scan_in[14]}),
    .scan_out   (tile_scan_out[7])
  );

  // DECISIONS
  mlse_top_boot u_boot_east (
    .clk   (clk),
    .rst   (rst_east),
    .step  (step_east),
    .count (boot_east)
  );

  for (genvar g = 0; g < 8; g++) begin : g_collect
    mlse_top_collect #(
      .LANE (g)
    ) u_collect (
      .clk        (clk),
      .rst        (rst_east),
      .step       (step_east),
      .test_mode  (test_mode),
      .boot       (boot_east),
      .dec        (dec[g]),
      .write_req  (write_req[g]),
      .write_addr (write_addr[g]),
      .write_data (write_data[g])
    );
  end

  mlse_top_reorder u_reorder (
    .clk          (clk),
    .test_mode    (test_mode),
    .rst          (rst_east),
    .step         (step_east),
    .boot         (boot_east),
    .write_req    (write_req),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .ce           (reorder_ce),
    .we           (reorder_we),
    .addr         (reorder_addr),
    .wdata        (reorder_wdata),
    .conflict     (reorder_conflict),
    .rdata        (reorder_rdata),
    .push         (push_out),
    .push_word    (push_word)
  );

  mlse_sram_256x64 u_reorder0 (
    .clk      (clk),
    .rst      (rst_east),
    .ce       (reorder_ce[0]),
    .we       (reorder_we[0]),
    .addr     (reorder_addr[0]),
    .wdata    (reorder_wdata),
    .rdata    (reorder_rdata[0]),
    .conflict (reorder_conflict[0])
  );

  mlse_sram_256x64 u_reorder1 (
    .clk      (clk),
    .rst      (rst_east),
    .ce       (reorder_ce[1]),
    .we       (reorder_we[1]),
    .addr     (reorder_addr[1]),
    .wdata    (reorder_wdata),
    .rdata    (reorder_rdata[1]),
    .conflict (reorder_conflict[1])
  );

  // OUTPUT
  mlse_top_output #(
    .DEPTH (DEPTH_OUT)
  ) u_output (
    .clk       (clk),
    .rst       (rst_east),
    .rst_link  (rst_link),
    .test_mode (test_mode),
    .push      (push_out),
    .push_word (push_word),
    .dec_valid (dec_valid),
    .dec_data  (dec_data),
    .dec_ready (dec_ready),
    .pop_q     (pop_out)
  );

  // SOUTH BAND
  mlse_south u_south (
    .clk        (clk),
    .rst        (rst_south),
    .step       (step_south),
    .test_mode  (test_mode),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .init_done  (init_done),
    .cst_i      (cst_i),
    .cst_q      (cst_q),
    .cst_load_a (cst_load_a),
    .cst_load_b (cst_load_b),
    .acc_take   (acc_take),
    .acc_valid  (acc_valid),
    .acc_data   (acc_data)
  );

  // SCAN
  // Top chain c enters its tile's chains in pairs, so that the netlist already joins the tiles'
  // scan pins. The top's own flops are stitched in after the tiles once they are placed, and
  // scan_out is driven then.
  assign scan_out = '0;
endmodule
