# Lane partition, function mode

# clock
set period 8.695
create_clock -name clk -period $period [get_ports clk]

# test controls
# Hold test_mode and scan_en low: the top's synchronizer drives the reset and every flop captures.
# Leave them free while block views are written, since the top times the scan
# outputs through the same views in shift and capture.
if {!([info exists ::writing_views] && $::writing_views)} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] grade.tcl]

# drivers and loads
# Leave the clock port undriven while block views are written, because
# write_timing_model would fold its driver into every arc of the view.
if {[info exists ::writing_views] && $::writing_views} {
  set driven [all_inputs -no_clocks]
} else {
  set driven [all_inputs]
}
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $driven
set_load 0.025 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# observed and reference links
set links [get_ports {obs_valid obs_sof obs_beam* obs_i* obs_q* ref_valid ref_sof ref_beam* ref_i* ref_q*}]
set_input_delay {*}$core -max [expr {0.5 * $period}] $links
set_input_delay {*}$core -min 0.0 $links

# configuration and response links
set requests [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata* rsp_credit}]
set_input_delay {*}$core -max [expr {0.5 * $period}] $requests
set_input_delay {*}$core -min 0.0 $requests
set responses [get_ports {rsp_valid rsp_kind rsp_tag* rsp_data* busy}]
set_output_delay {*}$core -max [expr {0.5 * $period}] $responses
set_output_delay {*}$core -min 0.0 $responses

# scan
set_input_delay {*}$core -max [expr {0.5 * $period}] [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {0.5 * $period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# reset, released by the top's synchronizer in function mode and by the tester in scan modes
# Its tree reaches every flop of the partition, so the partition keeps 70% of the cycle for it.
set_input_delay {*}$core -max [expr {0.3 * $period}] [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]

# accumulator sums across contexts
set contexts {0 1 2 3}
foreach group {err_e_q ref_e_q werr_q} {
  foreach capture $contexts {
    set others {}
    foreach launch $contexts {
      if {$launch != $capture} { lappend others "u_accum/g_context\[$launch\].$group*" }
    }
    # A context's sums load only with the S13 decodes on that context, or are
    # cleared, so no other context's sums reach them. The assertion at the end
    # of tqm_lane_accum checks the decodes in every bench cycle. Function mode
    # only, since a scan capture loads the decodes with any value.
    set_false_path -from [get_cells $others] -to [get_cells "u_accum/g_context\[$capture\].$group*"]
  }
}
