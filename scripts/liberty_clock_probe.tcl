# ======================================================================
# liberty_clock_probe.tcl
# Whether the timer takes a divided clock from Liberty
# ======================================================================

# The probe exits 1 if the timer times sample, because the notes on the
# hand-off's timing models then no longer hold.
set work $::env(WORK_DIR)
file mkdir $work
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------
# Model and chip
# ----------------------------------------------------------------------
# The model's divide-by-4 clock sits on an internal pin, as a model of
# the top would need it. sample is related to that pin and control to
# the root pin, and a register on the chip's own divide-by-4 drives both.
set channel [open $work/divided_block.lib w]
puts $channel {library (divided_block) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  cell (divided_block) {
    area : 1;
    generated_clock (quarter) {
      clock_pin : "quarter";
      master_pin : "root";
      divided_by : 4;
    }
    pin (root) {
      direction : input;
      clock : true;
      capacitance : 1;
    }
    pin (quarter) {
      direction : internal;
      clock : true;
    }
    pin (sample) {
      direction : input;
      capacitance : 1;
      timing () {
        related_pin : "quarter";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("20"); }
        fall_constraint (scalar) { values ("20"); }
      }
    }
    pin (control) {
      direction : input;
      capacitance : 1;
      timing () {
        related_pin : "root";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("20"); }
        fall_constraint (scalar) { values ("20"); }
      }
    }
  }
}}
close $channel

set channel [open $work/probe_chip.v w]
puts $channel {module probe_chip (clk_root);
    input clk_root;
    wire count0_n, count1_n, count1_next, chip_qtr, launch_n, launch;
    DFFHQNx1_ASAP7_75t_L u_chip_count0      (.CLK(clk_root), .D(count0_n), .QN(count0_n));
    XOR2xp5_ASAP7_75t_L  u_chip_count1_next (.A(count0_n), .B(count1_n), .Y(count1_next));
    DFFHQNx1_ASAP7_75t_L u_chip_count1      (.CLK(clk_root), .D(count1_next), .QN(count1_n));
    INVx4_ASAP7_75t_L    u_chip_qtr_driver  (.A(count1_n), .Y(chip_qtr));
    DFFHQNx1_ASAP7_75t_L u_launch           (.CLK(chip_qtr), .D(launch_n), .QN(launch_n));
    INVx2_ASAP7_75t_L    u_launch_driver    (.A(launch_n), .Y(launch));
    divided_block u_block (.root(clk_root), .sample(launch), .control(launch));
endmodule}
close $channel

# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------
read_liberty $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $kit/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $kit/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $work/divided_block.lib
read_verilog $work/probe_chip.v
link_design probe_chip

create_clock -name clk_root -period 941 [get_ports clk_root]
create_generated_clock -name chip_qtr -source [get_ports clk_root] -divide_by 4 \
    [get_pins u_chip_qtr_driver/Y]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
puts "liberty probe: clocks in force [join $clocks {, }]"
set timed {}
foreach pin {control sample} {
    sta::redirect_string_begin
    report_checks -to u_block/$pin -path_delay max -format full -digits 3
    set text [sta::redirect_string_end]
    set edges [regexp -all -inline -line {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock (\S+) \(rise edge\)\s*$} $text]
    if {[llength $edges] == 6} {
        lassign $edges - launch launch_clock - capture capture_clock
        puts [format "liberty probe: %-7s launched on %s at %.3f ps, captured on %s at %.3f ps" \
                  $pin $launch_clock $launch $capture_clock $capture]
        lappend timed $pin
    } elseif {[string match "*No paths found*" $text]} {
        puts [format "liberty probe: %-7s no path found" $pin]
    } else {
        puts "liberty probe: $pin report not parsed"
        puts $text
        exit 2
    }
}

if {$timed eq "control" && [llength $clocks] == 2} {
    puts "liberty probe: the generated_clock group makes no clock, and an arc related to its pin is untimed"
    exit 0
}
puts "liberty probe: the timer takes a clock from the model, which the hand-off notes do not expect"
exit 1
