// Walker tile

module dmw_tile (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         stall,
  input  wire         start,
  input  wire         bcast_valid,
  input  wire         bcast_high,
  input  wire [251:0] bcast_data,
  input  wire         disp_valid,
  input  wire [266:0] disp_data,
  output wire         res_valid,
  output wire [71:0]  res_data,
  input  wire         res_ack,
  output wire         step,
  input  wire         scan_en,
  input  wire [1:0]   scan_in,
  output wire [1:0]   scan_out
);

  // Load rays and heights
  wire         next_valid;
  wire [266:0] next_ray;
  wire [494:0] walk_heights;
  wire [7:0]   walk_timeout;
  wire [23:0]  walk_tx;
  wire [23:0]  walk_incu;
  wire [23:0]  walk_incv;
  wire [23:0]  walk_incw;
  wire [23:0]  walk_oz;
  wire [23:0]  walk_dz;
  wire         walk_su;
  wire         walk_sv;
  wire         walk_sw;
  wire [15:0]  walk_tag;

  dmw_tile_load u_load (
    .clk          (clk),
    .rst_n        (rst_n),
    .stall        (stall),
    .scan_en      (scan_en),
    .start        (start),
    .bcast_valid  (bcast_valid),
    .bcast_high   (bcast_high),
    .bcast_data   (bcast_data),
    .disp_valid   (disp_valid),
    .disp_data    (disp_data),
    .next_valid   (next_valid),
    .next_ray     (next_ray),
    .walk_heights (walk_heights),
    .walk_timeout (walk_timeout),
    .walk_tx      (walk_tx),
    .walk_incu    (walk_incu),
    .walk_incv    (walk_incv),
    .walk_incw    (walk_incw),
    .walk_oz      (walk_oz),
    .walk_dz      (walk_dz),
    .walk_su      (walk_su),
    .walk_sv      (walk_sv),
    .walk_sw      (walk_sw),
    .walk_tag     (walk_tag)
  );

  // Step across the lattice
  wire        done;
  wire        event_valid;
  wire        event_cell;
  wire        event_final;
  wire        event_timeout;
  wire [23:0] event_time;
  wire [2:0]  event_i;
  wire [2:0]  event_j;
  wire [2:0]  event_k;

  dmw_stepper u_stepper (
    .clk           (clk),
    .rst_n         (rst_n),
    .stall         (stall),
    .scan_en       (scan_en),
    .start         (start),
    .kill          (done),
    .next_valid    (next_valid),
    .next_record   (next_ray[250:0]),
    .walk_tx       (walk_tx),
    .walk_incu     (walk_incu),
    .walk_incv     (walk_incv),
    .walk_incw     (walk_incw),
    .walk_su       (walk_su),
    .walk_sv       (walk_sv),
    .walk_sw       (walk_sw),
    .walk_timeout  (walk_timeout),
    .event_valid   (event_valid),
    .event_cell    (event_cell),
    .event_final   (event_final),
    .event_timeout (event_timeout),
    .event_time    (event_time),
    .event_i       (event_i),
    .event_j       (event_j),
    .event_k       (event_k)
  );

  // Test each cell
  wire [1:0]  done_status;
  wire [5:0]  done_index;
  wire [23:0] done_entry;
  wire [23:0] done_exit;

  dmw_test_pipe u_test (
    .clk           (clk),
    .rst_n         (rst_n),
    .stall         (stall),
    .scan_en       (scan_en),
    .event_valid   (event_valid),
    .event_cell    (event_cell),
    .event_final   (event_final),
    .event_timeout (event_timeout),
    .event_time    (event_time),
    .event_i       (event_i),
    .event_j       (event_j),
    .event_k       (event_k),
    .walk_heights  (walk_heights),
    .walk_oz       (walk_oz),
    .walk_dz       (walk_dz),
    .done          (done),
    .done_status   (done_status),
    .done_index    (done_index),
    .done_entry    (done_entry),
    .done_exit     (done_exit),
    .step          (step)
  );

  // Hold the result
  dmw_tile_result u_result (
    .clk         (clk),
    .rst_n       (rst_n),
    .stall       (stall),
    .scan_en     (scan_en),
    .done        (done),
    .done_status (done_status),
    .done_index  (done_index),
    .done_entry  (done_entry),
    .done_exit   (done_exit),
    .walk_tag    (walk_tag),
    .res_ack     (res_ack),
    .res_valid   (res_valid),
    .res_data    (res_data)
  );

  // Tie off scan, since the chains are stitched after synthesis
  assign scan_out = 2'b00;

endmodule
