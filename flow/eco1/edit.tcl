# DESIGN
# The routed release top at the slow corner only, so that a clock arrival reads as that corner's.
unset -nocomplain ::env(TEST_PINS_FREE)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO1_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(ECO1_SDC)

set ::eco_name eco1
source [file join [file dirname [info script]] .. eco common.tcl]

hold_drawn_nets

# INCREMENTAL GLOBAL ROUTE
# Started ahead of any change, so that it follows the new and rewired nets. The routed wires of
# every other net stay as they are, and no parasitics are extracted in this session: extraction
# rewrites every routed wire in a form that the detailed router reads back wrongly
# (runs/top/eco1.rst).
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set devices {0 1 2 3 4 5 6 7}
foreach d $devices {
  set stop($d) [register "u_credit_aggregator.clkstop\\\[$d\\\]"]
  set read($d) [register "u_apb_regs.reg_rdata\\\[$d\\\]"]
  set wdata($d) [pin_net [register "u_cdc_bridge.reg_wdata\\\[$d\\\]"] Q]
}
set error_register [register u_apb_regs.reg_error]
set address {}
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  dict set address $bit [pin_net [register "u_cdc_bridge.reg_addr\\\[$bit\\\]"] Q]
}
set write_net [pin_net [register u_cdc_bridge.reg_write] Q]
set request_net [pin_net [register u_cdc_bridge.u_req_sync.q] Q]
set busy_net [pin_net [register u_cdc_bridge.busy] Q]
set ack_net [pin_net [register u_cdc_bridge.ack] Q]

# The clkstop registers are reset high, which synthesis maps onto a flop that resets low with its
# data and output inverted. Their D nets therefore carry the inverted request.
foreach d $devices {
  if {![string match {*$_DFF_PN1_} [$stop($d) getName]] || [[$stop($d) getMaster] findMTerm SET_B] ne "NULL"} {
    eco_error "[$stop($d) getName] is not a set register mapped onto a reset flop"
  }
}

# PLACES
# The history flops and their set and clear gates sit at the middle of the clkstop registers. The
# decode and the read path sit at the middle of the read data registers.
set south [mean_point [lmap d $devices {set stop($d)}]]
set north [mean_point [lmap d $devices {set read($d)}]]
puts "eco1: clkstop registers at ([um [lindex $south 0]] [um [lindex $south 1]]) um, read data registers at\
      ([um [lindex $north 0]] [um [lindex $north 1]]) um, [um [distance $south $north]] um apart"
lassign $south south_x south_y
lassign $north north_x north_y

# DECODE
# 0x018 is word address 6: bits 3 and 4 set, bit 2 and bits 5 to 11 clear. A register access
# starts in the cycle that the synchronized request is high while the core is neither busy nor
# acknowledging.
set upper_clear [add_cell sg13g2_nor4_1 eco1_decode_upper $north_x $north_y]
foreach pin {A B C D} bit {5 6 7 8} {
  connect $upper_clear $pin [dict get $address $bit]
}
set lower_clear [add_cell sg13g2_nor4_1 eco1_decode_lower $north_x $north_y]
foreach pin {A B C D} bit {9 10 11 2} {
  connect $lower_clear $pin [dict get $address $bit]
}
set match [add_cell sg13g2_and4_1 eco1_decode_match $north_x $north_y]
connect $match A [driven_by $upper_clear Y eco1_address_upper_clear]
connect $match B [driven_by $lower_clear Y eco1_address_lower_clear]
connect $match C [dict get $address 3]
connect $match D [dict get $address 4]
set idle [add_cell sg13g2_nor2_1 eco1_decode_idle $north_x $north_y]
connect $idle A $busy_net
connect $idle B $ack_net
# Two gates decode the start of an access to 0x018: one for the eight read data bits, one for the
# error register and the write decode, since the constraints allow a fanout of 8.
set match_net [driven_by $match X eco1_address_match]
set idle_net [driven_by $idle Y eco1_core_idle]
set start [add_cell sg13g2_and3_1 eco1_decode_read $north_x $north_y]
set access [add_cell sg13g2_and3_1 eco1_decode_access $north_x $north_y]
foreach gate [list $start $access] {
  connect $gate A $match_net
  connect $gate B $idle_net
  connect $gate C $request_net
}
set read_select [driven_by $start X eco1_read_select]
set access_select [driven_by $access X eco1_access_select]
set write [add_cell sg13g2_and2_1 eco1_decode_write $north_x $north_y]
connect $write A $access_select
connect $write B $write_net
set write_select [driven_by $write X eco1_write_select]

# The old decode answers 0x018 with PSLVERR and read data 0, so the error register's D is forced
# low for the new address and the history is ORed into the read data.
set error_gate [add_cell sg13g2_nor2b_1 eco1_error_clear [lindex [center $error_register] 0] [lindex [center $error_register] 1]]
connect $error_gate B_N [pin_net $error_register D]
connect $error_gate A $access_select
connect $error_register D [driven_by $error_gate Y eco1_error_next]

# HISTORY REGISTERS
# Clock from the balance buffer whose leaf group lies nearest, through one new leaf buffer that
# drives only the new flops (a group's own leaf buffer already drives eight). Reset and scan
# enable come from the nets of the nearest clkstop register, each through one new buffer.
set nearest ""
foreach d $devices {
  if {$nearest eq "" || [distance [center $stop($d)] $south] < [distance [center $nearest] $south]} {
    set nearest $stop($d)
  }
}
set leaf_net [pin_net $nearest CLK]
set leaf_buffer [[$leaf_net getFirstOutput] getInst]
set balance_net [pin_net $leaf_buffer A]
set balance_buffer [[$balance_net getFirstOutput] getInst]
if {![string match clk_spine_balance_* [$balance_buffer getName]]} {
  eco_error "[$leaf_buffer getName] is driven by [$balance_buffer getName], not a balance buffer"
}
if {[llength [$balance_net getITerms]] != 2} {
  eco_error "[$balance_net getName] has [expr {[llength [$balance_net getITerms]] - 1}] loads, expected 1"
}
puts "eco1: clock from [$balance_buffer getName] ([$balance_net getName]), beside [$leaf_buffer getName]"
lassign [center $leaf_buffer] leaf_x leaf_y
set clock_buffer [add_cell sg13g2_buf_4 clkbuf_eco1_clkstop_seen $leaf_x $leaf_y]
connect $clock_buffer A $balance_net
set clock_net [driven_by $clock_buffer X clknet_eco1_clkstop_seen]

set reset_buffer [add_cell sg13g2_buf_2 eco1_reset_buffer $south_x $south_y]
connect $reset_buffer A [pin_net $nearest RESET_B]
set reset_net [driven_by $reset_buffer X eco1_reset]
set shift_buffer [add_cell sg13g2_buf_1 eco1_scan_enable_buffer $south_x $south_y]
connect $shift_buffer A [pin_net $nearest SCE]
set shift_net [driven_by $shift_buffer X eco1_scan_enable]

# Set by the request (the inverted D of the clkstop register, tapped through one buffer at that
# register), kept unless cleared: next = request | (seen & !clear).
foreach d $devices {
  lassign [center $stop($d)] stop_x stop_y
  set tap [add_cell sg13g2_buf_1 eco1_request_tap_$d $stop_x $stop_y]
  connect $tap A [pin_net $stop($d) D]
  set request_n [driven_by $tap X eco1_request_n_$d]

  set flop($d) [add_cell sg13g2_sdfrbpq_1 "u_apb_regs.clkstop_seen\\\[$d\\\]\$_DFF_PN0_" $south_x $south_y]
  set seen($d) [driven_by $flop($d) Q "u_apb_regs.clkstop_seen\\\[$d\\\]"]
  connect $flop($d) CLK $clock_net
  connect $flop($d) RESET_B $reset_net
  connect $flop($d) SCE $shift_net

  set clear_gate [add_cell sg13g2_nand2_1 eco1_clear_$d $north_x $north_y]
  connect $clear_gate A $write_select
  connect $clear_gate B $wdata($d)
  set clear_n [repeat [driven_by $clear_gate Y eco1_clear_n_$d] $north $south eco1_clear_n_$d]

  set keep [add_cell sg13g2_nand2_1 eco1_keep_$d $south_x $south_y]
  connect $keep A $seen($d)
  connect $keep B $clear_n
  set next [add_cell sg13g2_nand2_1 eco1_next_$d $south_x $south_y]
  connect $next A $request_n
  connect $next B [driven_by $keep Y eco1_keep_n_$d]
  connect $flop($d) D [driven_by $next Y eco1_seen_next_$d]

  # READ PATH
  set seen_far [repeat $seen($d) $south $north eco1_seen_$d]
  lassign [center $read($d)] read_x read_y
  set read_gate [add_cell sg13g2_a21o_1 eco1_read_$d $read_x $read_y]
  connect $read_gate B1 [pin_net $read($d) D]
  connect $read_gate A1 $read_select
  connect $read_gate A2 $seen_far
  connect $read($d) D [driven_by $read_gate X eco1_read_next_$d]
}

# SCAN
# The flops join the spine chain whose last flop lies nearest, at that flop's output and ahead of
# the delay cells that hold the chain end at scan_out.
set best ""
foreach chain {8 9} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set path {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      eco_error "scan_out\[$chain\] has an undriven net [$net getName]"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} break
    lappend path $inst
    set net [pin_net $inst A]
  }
  set length [distance [center $inst] $south]
  puts "eco1: chain $chain ends at [$inst getName], [um $length] um away, then [llength $path] cells to scan_out"
  if {$best eq "" || $length < [lindex $best 1]} {
    set best [list $chain $length $inst [lindex $path end]]
  }
}
lassign $best chain - last_flop first_cell
set last_net [pin_net $last_flop Q]
puts "eco1: stitched into chain $chain after [$last_flop getName], ahead of [$first_cell getName]"
set scan_net [repeat $last_net [center $last_flop] $south eco1_scan_in]
foreach d $devices {
  connect $flop($d) SCD $scan_net
  set scan_net $seen($d)
}
connect $first_cell A [repeat $scan_net $south [center $first_cell] eco1_scan_out]

global_connect

legalize_added
route_touched $::env(REPORTS_DIR)/congestion_eco1.rpt $::env(ECO1_TOUCHED)

# CLOCK ARRIVAL
# Checked before routing with placement parasitics, against the flops of the same leaf group.
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_timing_derate -early 1.0
set_timing_derate -late 1.0
proc arrival {inst} {
  get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise
}
set new [lmap d $devices {arrival $flop($d)}]
set group {}
foreach iterm [$leaf_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend group [arrival [$iterm getInst]]
  }
}
puts [format "eco1: slow insertion, placement estimate: new flops %.3f to %.3f ns, leaf group %.3f to %.3f ns" \
  [tcl::mathfunc::min {*}$new] [tcl::mathfunc::max {*}$new] [tcl::mathfunc::min {*}$group] [tcl::mathfunc::max {*}$group]]
if {[tcl::mathfunc::min {*}$new] < $::env(ECO1_MIN_INSERTION_NS)} {
  eco_error "a new flop's slow insertion is under $::env(ECO1_MIN_INSERTION_NS) ns"
}

write_db $::env(ECO1_OUT)
