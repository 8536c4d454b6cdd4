# ULTX constraints for the func and shift modes (ps, fF)

# Mode and corner role come from sign-off. A flow session times func with
# the slow and fast derates together.
if {[info exists ::SIGNOFF_MODE]} {
    set ultx_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set ultx_mode $::env(SIGNOFF_MODE)
} else {
    set ultx_mode func
}
if {[info exists ::SIGNOFF_ROLE]} {
    set ultx_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set ultx_role $::env(SIGNOFF_ROLE)
} else {
    set ultx_role flow
}
if {$ultx_mode ni {func shift}} {
    error "ultx.sdc: unknown mode $ultx_mode"
}

# Clocks
if {$ultx_mode eq "func"} {
    set core_period 943
    set out_period 2034
} else {
    set core_period 10000
    set out_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name out_clk -period $out_period [get_ports out_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test inputs
# A flow session leaves both free, so that the scan enable tree and the
# shift paths are buffered and repaired with the functional ones.
if {$ultx_role ne "flow" && $ultx_mode eq "func"} {
    # Functional mode holds the scan enable low, so the scan muxes pass D
    # and the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode holds the memory guard open, so the SRAM chip
    # enables follow their wrappers.
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$ultx_role ne "flow"} {
    # Shift holds the scan enable high, so every scan flop takes SI and
    # every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
    # Shift holds the memory guard, so no SRAM chip enable can rise.
    set_case_analysis 1 [get_ports scan_mode]
}

# Drivers, loads and transitions
# A timing model for the hand-off is written without the driver, which
# would add its delay to every arc of the clock port, and so its inputs
# switch with an ideal edge.
if {![info exists ::ULTX_TIMING_MODEL]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_max_transition 75 [current_design]
set_max_transition -clock_path 45 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Grade derates
set sram_late 1.10
if {$ultx_role in {slow flow}} {
    set_timing_derate -late -cell_delay 1.10
    set sram_late 1.15
}
if {$ultx_role in {fast flow}} {
    set_timing_derate -late -clock -cell_delay 1.10
}

# SRAM views are typical only
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay $sram_late $sram_cells

# Port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set out_reference [at_mean_arrival out_clk]

set pkt_inputs [get_ports {pkt_data[*] pkt_last pkt_valid}]
set sch_inputs [get_ports {sch_tdata[*] sch_tlast sch_tvalid}]
set ifft_outputs [get_ports {ifft_tdata[*] ifft_tuser[*] ifft_tlast ifft_tvalid}]
set scan_inputs [get_ports {scan_in[*] scan_en scan_mode}]

if {[info exists ::ULTX_TIMING_MODEL]} {
    # A timing model's arcs count from the clock ports, so a session that
    # writes or checks one gives every port a zero delay on its own clock.
    set core_ports [concat $pkt_inputs $sch_inputs $scan_inputs]
    set_input_delay -clock core_clk 0 $core_ports
    set_output_delay -clock core_clk 0 [get_ports {pkt_ready sch_tready stat_* scan_out[*]}]
    set_input_delay -clock out_clk 0 [get_ports ifft_tready]
    set_output_delay -clock out_clk 0 $ifft_outputs
} elseif {$ultx_mode eq "func"} {
    # packet port
    set_input_delay {*}$core_reference -max 520 $pkt_inputs
    set_input_delay {*}$core_reference -min 0 $pkt_inputs
    set_output_delay {*}$core_reference -max 520 [get_ports pkt_ready]
    set_output_delay {*}$core_reference -min 0 [get_ports pkt_ready]

    # shared-channel stream
    set_input_delay {*}$core_reference -max 377 $sch_inputs
    set_input_delay {*}$core_reference -min 0 $sch_inputs
    set_output_delay {*}$core_reference -max 377 [get_ports sch_tready]
    set_output_delay {*}$core_reference -min 0 [get_ports sch_tready]

    # IFFT stream
    set_input_delay {*}$out_reference -max 915 [get_ports ifft_tready]
    set_input_delay {*}$out_reference -min 0 [get_ports ifft_tready]
    set_output_delay {*}$out_reference -max 915 $ifft_outputs
    set_output_delay {*}$out_reference -min 0 $ifft_outputs

    # status
    set_output_delay {*}$core_reference -max 470 [get_ports stat_*]
    set_output_delay {*}$core_reference -min 0 [get_ports stat_*]

    # scan ports at the default budget
    set_input_delay {*}$core_reference -max 470 $scan_inputs
    set_input_delay {*}$core_reference -min 0 $scan_inputs
    set_output_delay {*}$core_reference -max 470 [get_ports {scan_out[*]}]
    set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[*]}]
} else {
    # every port at the shift budget
    set shift_inputs [concat $pkt_inputs $sch_inputs $scan_inputs]
    set shift_outputs [get_ports {pkt_ready sch_tready stat_* scan_out[*]}]
    set_input_delay {*}$core_reference -max 3000 $shift_inputs
    set_input_delay {*}$core_reference -min 0 $shift_inputs
    set_output_delay {*}$core_reference -max 3000 $shift_outputs
    set_output_delay {*}$core_reference -min 0 $shift_outputs
    set_input_delay {*}$out_reference -max 3000 [get_ports ifft_tready]
    set_input_delay {*}$out_reference -min 0 [get_ports ifft_tready]
    set_output_delay {*}$out_reference -max 3000 $ifft_outputs
    set_output_delay {*}$out_reference -min 0 $ifft_outputs
}

# Asynchronous reset pins
set reset_ports [get_ports {core_rst_n out_rst_n}]
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock out_clk 0 [get_ports out_rst_n]
# Both pins are asynchronous. They reach the reset synchronizers' set and
# clear pins, and through those the port handshake flops and the
# synchronous resets, and core_rst_n also reaches the first stage of the
# two-flop synchronizer that brings it into out_clk as data. The bound
# keeps the resets' spread within a core cycle, and puts the view's first
# stage ahead of the FIFO write pointer, which returns to 0 two core
# cycles after the pin at the earliest.
set_max_delay 943 -ignore_clock_latency -from $reset_ports
# Release meets no hold window at an asynchronous pin.
set_false_path -hold -from $reset_ports

# Clock crossings
# Every crossing ends in a two-flop synchronizer, except the FIFO entries,
# which the output side reads only after their write pointer has crossed.
set into_out [get_pins u_fifo/u_write_pointer_sync/stage1*/D]
set into_core [get_pins {u_fifo/u_read_pointer_sync/stage1*/D u_parser/u_abort_sync/stage1*/D}]
set fifo_entries [get_pins u_fifo/entry*.data*/CLK]

# The FIFO write pointer crosses into out_clk in gray code. Its bits must
# land within one core cycle of each other, so the synchronized pointer is
# never more than one step off.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to $into_out
# The first synchronizer stage has no hold relation to the writing clock.
set_false_path -hold -from [get_clocks core_clk] -to $into_out
# The read pointer comes back under the same bound, and the layer-abort
# flag is a level from the mapper, so only its delay needs bounding.
set_max_delay 943 -ignore_clock_latency -from [get_clocks out_clk] -to $into_core
# Same for the synchronizers in the core domain.
set_false_path -hold -from [get_clocks out_clk] -to $into_core
# An entry and the write pointer load on the same core edge, and the
# entry is read only after the pointer has passed both synchronizer
# stages, so a bound of one core cycle on the entry's path through the
# read multiplexer leaves it settled by then.
set_max_delay 943 -ignore_clock_latency -from $fifo_entries -to [get_clocks out_clk]
# The entry stays put while the output side can select it.
set_false_path -hold -from $fifo_entries -to [get_clocks out_clk]

# Scan lockup latches
# The out_clk flops form one stretch inside the last scan chain, entered
# and left through lockup latches on the launching clock. Shift runs both
# clocks in phase at 100 MHz, and in functional mode scan_en deselects the
# scan input behind each latch, so a latch output gets the crossing bound
# of one core cycle. The latches are placed after global placement, so
# earlier stages find none.
set into_out_lockups [get_cells -quiet scan_lockup_to_out_*]
set into_core_lockups [get_cells -quiet scan_lockup_to_core_*]
if {[llength $into_out_lockups] > 0} {
    set_max_delay 943 -ignore_clock_latency -from $into_out_lockups -to [get_clocks out_clk]
    # The latch holds its bit for half a launching cycle, past any hold window.
    set_false_path -hold -from $into_out_lockups -to [get_clocks out_clk]
}
if {[llength $into_core_lockups] > 0} {
    set_max_delay 943 -ignore_clock_latency -from $into_core_lockups -to [get_clocks core_clk]
    # Same half-cycle hold as above.
    set_false_path -hold -from $into_core_lockups -to [get_clocks core_clk]
}

# Test inputs in a flow session
if {$ultx_role eq "flow"} {
    # The free test inputs change only at the shift clock, so the flow
    # gives their fanout trees ten core cycles, about the 10 ns of shift.
    set_multicycle_path 10 -setup -from $scan_inputs
    # Hold stays at the launching edge.
    set_multicycle_path 9 -hold -from $scan_inputs
    # They also reach the output domain's scan flops and clock gates, with
    # the same ten-cycle bound.
    set_max_delay 9430 -ignore_clock_latency -from $scan_inputs -to [get_clocks out_clk]
    # Static inputs have no hold relation to out_clk.
    set_false_path -hold -from $scan_inputs -to [get_clocks out_clk]
}
