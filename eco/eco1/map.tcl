# Metal-only change 1, logic onto spare cells

source flow/load.tcl
source eco/eco1/eco_procs.tcl
set reports $::env(REPORTS)
set ::eco_changed_nets {}
set ::eco_edits {}
set ::eco_spares_used {}

# Check the changed endpoints against the ones patched here
# The comparison of the synthesized cones must find exactly the registers that
# this script changes, or the patch below is stale.
set patched [list \
  {register ring_station.err_addr$_SDFF_PP0_} \
  {register ring_station.ring_o_data[8]$_DFF_P_} \
  {register ring_station.ring_o_data[9]$_DFF_P_}]
set changed [read_lines $::env(CONE_DIFF)]
if { [lsort $changed] ne [lsort $patched] } {
  error "eco1: the synthesized cones changed at {$changed}, the patch covers {$patched}"
}
puts "eco1: [llength $changed] changed registers, as patched"

# Find the read data of ID bits 8 and 9
# Each output register loads an AO22, whose second product is the frame's read
# select and the register's read data. Bit 8's data is the inverse of an OA222
# with the count term on B1, and bit 9's is an OAI22 with the count term on B.
set data8 [find_inst {ring_station.ring_o_data\[8\]$_DFF_P_}]
set data9 [find_inst {ring_station.ring_o_data\[9\]$_DFF_P_}]
set select8 [input_driver $data8 D AO22*]
set select9 [input_driver $data9 D AO22*]
set read8 [input_driver [input_driver $select8 B2 INV*] A OA222*]
set read9 [input_driver $select9 B2 OAI22*]
if { [pin_net $select8 B1] ne [pin_net $select9 B1] } {
  error "eco1: bits 8 and 9 have different read selects"
}

# Name the terms of the base logic
# count8_term is COUNT bit 8 (inverted) and address bit 2, which is also 1 at
# address 0 and so gives the ID version its bit 8. id_or_count is 0 at
# addresses 0 and 4, and not_addr2 is the inverted address bit 2.
set count8_term [input_driver $read8 B1 AND2*]
set count8_n [pin_net $count8_term A]
set addr2 [pin_net $count8_term B]
set count9_n [pin_net $read9 B2]
set count9_term [input_driver $read9 B1 OR2*]
set not_addr2 [pin_net $count9_term A]
set id_or_count [pin_net $count9_term B]
expect_master [net_driver $count8_n] SDFH*
expect_master [net_driver $count9_n] SDFH*
expect_register [net_driver $count8_n] {ring_station.count_held\[8\]}
expect_register [net_driver $count9_n] {ring_station.count_held\[9\]}
if { [source_port $addr2] ne "ring_i_addr\[2\]" } {
  error "eco1: [$count8_term getName]/B is not address bit 2"
}
expect_master [net_driver $not_addr2] INV*
if { [pin_net [net_driver $not_addr2] A] ne $addr2 } {
  error "eco1: [$count9_term getName]/A is not the inverted address bit 2"
}
expect_master [net_driver $id_or_count] OR3*
if { [pin_net $read8 B2] ne $id_or_count } {
  error "eco1: [$read8 getName]/B2 is not the address 0 or 4 term"
}

# Move the ID version from 8'h01 to 8'h02
# Bit 8 takes COUNT bit 8 or not address bit 2 from the spare OR2, which is 1 at
# address 0. The AND2 that it frees takes COUNT bit 9 and now gives bit 9 its
# 1 at address 0, once bit 9's OAI22 reads the address 0 or 4 term on B1.
set version_or [free_spare ring_0 or2]
take_spare $version_or
expect_master $version_or OR2*
set version_net [new_net eco1_version_bit8]
rewire $version_or A $count8_n
rewire $version_or B $not_addr2
rewire $version_or Y $version_net
rewire $read8 B1 $version_net
rewire $count8_term A $count9_n
rewire $read9 B2 [pin_net $count8_term Y]
rewire $read9 B1 $id_or_count

# Set ERR_ADDR on writes to unused addresses only
# bad_addr is an OA211 of the address terms, the frame select on B and a term on
# C. The frame select and ring_i_write already meet in an AND2, the write select,
# which replaces the frame select here.
set err_addr [find_inst {ring_station.err_addr$_SDFF_PP0_}]
set err_next [input_driver $err_addr D OA21*]
set bad_addr [input_driver $err_next A2 OA211*]
set frame_select [pin_net $bad_addr B]
set write_select ""
foreach iterm [$frame_select getITerms] {
  set load [$iterm getInst]
  if { ![string match AND2* [[$load getMaster] getName]] } {
    continue
  }
  set other [expr {[$iterm getMTerm] eq [[$load getMaster] findMTerm A] ? "B" : "A"}]
  if { [source_port [pin_net $load $other]] eq "ring_i_write" } {
    set write_select [pin_net $load Y]
  }
}
if { $write_select eq "" } {
  error "eco1: no AND2 of the frame select and ring_i_write"
}
rewire $bad_addr B $write_select

# Record the edits for the next step
write_lines $reports/map_edits.rpt [lmap edit $::eco_edits {join $edit \t}]
write_lines $reports/map_nets.rpt [lsort -unique $::eco_changed_nets]
write_lines $reports/map_spares.rpt $::eco_spares_used
write_db $::env(OUTPUT_DB)
puts "eco1: [llength $::eco_edits] pins moved, [llength $::eco_spares_used] spare cells used, wrote $::env(OUTPUT_DB)"
