# Metal-only change 1, logic onto spare cells

source flow/load.tcl
source eco/eco1/eco_procs.tcl
set reports $::env(REPORTS)
set ::eco_changed_nets {}
set ::eco_edits {}
set ::eco_spares_used {}
set ::eco_ties {}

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
# whose B1 is COUNT bit 8 (inverted) and address bit 2, a term that is also 0 at
# address 0 and so gives the version its bit 8. Bit 9's data is an OAI22.
set data8 [find_inst {ring_station.ring_o_data\[8\]$_DFF_P_}]
set data9 [find_inst {ring_station.ring_o_data\[9\]$_DFF_P_}]
set select8 [input_driver $data8 D AO22*]
set select9 [input_driver $data9 D AO22*]
set read8 [input_driver [input_driver $select8 B2 INV*] A OA222*]
set read9 [input_driver $select9 B2 OAI22*]
if { [pin_net $select8 B1] ne [pin_net $select9 B1] } {
  error "eco1: bits 8 and 9 have different read selects"
}
set count8_term [input_driver $read8 B1 AND2*]
expect_register [net_driver [pin_net $count8_term A]] {ring_station.count_held\[8\]}
if { [source_port [pin_net $count8_term B]] ne "ring_i_addr\[2\]" } {
  error "eco1: [$count8_term getName]/B is not address bit 2"
}
set not_addr2 [pin_net [input_driver $read9 B1 OR2*] A]
expect_master [net_driver $not_addr2] INV*
if { [pin_net [net_driver $not_addr2] A] ne [pin_net $count8_term B] } {
  error "eco1: [$not_addr2 getName] is not the inverted address bit 2"
}

# Find the address decode of the read select
# The read select is an AOI21 of two address terms and the inverted read frame.
# Its A2 term is a NAND2 of address bit 0 and the NOR2 of address bits 3 and 2,
# and within the addresses that return data (0, 1, 3 and 4) those two are both 1
# at address 0 alone.
set read_select [input_driver $select8 B1 AOI21*]
set addr_odd [input_driver $read_select A2 NAND2*]
set addr_low [input_driver $addr_odd B NOR2*]
if { [source_port [pin_net $addr_odd A]] ne "ring_i_addr\[0\]"
     || [lsort [list [source_port [pin_net $addr_low A]] [source_port [pin_net $addr_low B]]]]
        ne [list "ring_i_addr\[2\]" "ring_i_addr\[3\]"] } {
  error "eco1: the read select's address terms are not the ones expected"
}
set addr_odd_net [pin_net $read_select A2]
set addr_low_net [pin_net $addr_odd B]

# Move the ID version from 8'h01 to 8'h02, bit 8
# Bit 8's count term becomes the spare OR2 of the old term and the inverted
# address bit 2, which is 1 at address 0 and the old term elsewhere.
set version_or [free_spare ring_0 or2]
take_spare $version_or
set bit8_net [new_net eco1_version_bit8]
rewire $version_or A [pin_net $read8 B1]
rewire $version_or B $not_addr2
rewire $version_or Y $bit8_net
rewire $read8 B1 $bit8_net

# Move the ID version, bit 9
# Bit 9's read data becomes the old data or address 0, from the spare AOI22
# (used as an AOI21) and the spare inverter. The AOI22's A2 is left for the
# tie-off step, which ties it high.
set id_aoi [free_spare ring_0 aoi22]
set id_inv [free_spare ring_0 inv]
take_spare $id_aoi
take_spare $id_inv
set not_id_net [new_net eco1_version_bit9_n]
set bit9_net [new_net eco1_version_bit9]
rewire $id_aoi A1 [pin_net $select9 B2]
unwire $id_aoi A2 1
rewire $id_aoi B1 $addr_low_net
rewire $id_aoi B2 $addr_odd_net
rewire $id_aoi Y $not_id_net
rewire $id_inv A $not_id_net
rewire $id_inv Y $bit9_net
rewire $select9 B2 $bit9_net

# Set ERR_ADDR on writes to unused addresses only
# bad_addr, an OA211, feeds the flag's OA21 on A2. The frame select and
# ring_i_write already meet in an AND2, the write select, and the spare AND2
# of the two now feeds the OA21.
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
  set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
  if { [source_port [pin_net $load $other]] eq "ring_i_write" } {
    set write_select [pin_net $load Y]
  }
}
if { $write_select eq "" } {
  error "eco1: no AND2 of the frame select and ring_i_write"
}
set write_and [free_spare ring_0 and2]
take_spare $write_and
set bad_write_net [new_net eco1_bad_write]
rewire $write_and A [pin_net $err_next A2]
rewire $write_and B $write_select
rewire $write_and Y $bad_write_net
rewire $err_next A2 $bad_write_net

# Record the edits for the next step
write_lines $reports/map_edits.rpt [lmap edit $::eco_edits {join $edit \t}]
write_lines $reports/map_nets.rpt [lsort -unique $::eco_changed_nets]
write_lines $reports/map_spares.rpt $::eco_spares_used
write_lines $reports/map_ties.rpt [lmap tie $::eco_ties {join $tie \t}]
write_db $::env(OUTPUT_DB)
puts "eco1: [llength $::eco_edits] pins moved, [llength $::eco_spares_used] spare cells used, wrote $::env(OUTPUT_DB)"
