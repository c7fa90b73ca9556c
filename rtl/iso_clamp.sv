module iso_clamp (
  input  logic        pass,
  input  logic [3:0]  scan_out,
  input  logic        in_ready,
  input  logic        mark_dropped,
  input  logic        out_valid,
  input  logic [11:0] out_sym_i,
  input  logic [11:0] out_sym_q,
  input  logic [7:0]  out_metric,
  input  logic [6:0]  out_code,
  input  logic [2:0]  out_interval,
  input  logic        out_last,
  input  logic        out_bank,
  input  logic [63:0] bist_read_data,
  output logic [3:0]  scan_out_clamped,
  output logic        in_ready_clamped,
  output logic        mark_dropped_clamped,
  output logic        out_valid_clamped,
  output logic [11:0] out_sym_i_clamped,
  output logic [11:0] out_sym_q_clamped,
  output logic [7:0]  out_metric_clamped,
  output logic [6:0]  out_code_clamped,
  output logic [2:0]  out_interval_clamped,
  output logic        out_last_clamped,
  output logic        out_bank_clamped,
  output logic [63:0] bist_read_data_clamped
);

  iso_and #(
    .WIDTH (115)
  ) u_and (
    .data_in  ({scan_out, in_ready, mark_dropped, out_valid, out_sym_i, out_sym_q, out_metric,
                out_code, out_interval, out_last, out_bank, bist_read_data}),
    .pass     (pass),
    .data_out ({scan_out_clamped, in_ready_clamped, mark_dropped_clamped, out_valid_clamped,
                out_sym_i_clamped, out_sym_q_clamped, out_metric_clamped, out_code_clamped,
                out_interval_clamped, out_last_clamped, out_bank_clamped, bist_read_data_clamped})
  );

endmodule
