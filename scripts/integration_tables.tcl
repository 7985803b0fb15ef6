# Pin and scan chain tables of the integration notes, from a routed DEF.
# openroad -no_init -exit scripts/integration_tables.tcl, with PLATFORM_DIR, BUILD_DIR and
# TABLES_DEF set. Prints both tables as reStructuredText.

source flow/settings.tcl
read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
read_lef $sram_lef
read_def $::env(TABLES_DEF)

set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }

# The clock port of a routed register, back through the tree, the SRAM lead buffers, skew
# buffers and clock gates, which can be more stages than the flow's own trace allows.
proc chain_clock {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "no clock port behind [$net getName]" }
    set net ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK A} && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
    if {$net eq ""} { error "no clock port behind [[$driver getInst] getName]" }
  }
  error "no clock port within 64 stages"
}

proc rst_table {header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] " "]
  set lines [list $rule]
  set format [join [lmap width $widths { string cat %- $width s }] " "]
  lappend lines [string trimright [format $format {*}$header]] $rule
  foreach row $rows { lappend lines [string trimright [format $format {*}$row]] }
  lappend lines $rule
  join $lines \n
}

# pins by interface
set interfaces {
  "Detector link" {det_*}
  "Demapper link" {dm_*}
  "Core clock"    {clk}
  "Core reset"    {rst_n}
  "APB clock"     {apb_clk}
  "APB reset"     {apb_rst_n}
  "APB"           {apb_p*}
  "Scan chains"   {scan_in* scan_out*}
  "Test control"  {scan_en test_mode}
}
set die [$block getDieArea]
set rows {}
foreach {interface patterns} $interfaces {
  set count 0
  set edges {}
  set layers {}
  set low 1e9
  set high -1e9
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![llength [lmap pattern $patterns { if {![string match $pattern $name]} continue; set pattern }]]} continue
    dict set names [regsub {\[\d+\]$} $name {}] 1
    incr count
    set box [$bterm getBBox]
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] { dict set layers [[$shape getTechLayer] getName] 1 }
    }
    if {[$box xMin] == [$die xMin]} {
      set edge west
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
    } else {
      set edge north
    }
    dict set edges $edge 1
    set middle [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    set low [expr {min($low, [um $middle])}]
    set high [expr {max($high, [um $middle])}]
  }
  if {!$count} { error "no pins for $interface" }
  set axis [expr {[lindex [dict keys $edges] 0] in {west east} ? "y" : "x"}]
  set range [expr {$low == $high ? [format "%s = %.3f" $axis $low] : [format "%s = %.3f to %.3f" $axis $low $high]}]
  set ports [join [lmap pattern $patterns { if {![string match {*\**} $pattern]} continue; set pattern }] ", "]
  if {$ports eq ""} { set ports [join [dict keys $names] ", "] }
  lappend rows [list $interface $ports $count [join [dict keys $edges] ", "] [join [dict keys $layers] ", "] $range]
}
puts [rst_table {Interface Ports Pins Edge Layer "Position (um)"} $rows]
puts ""

# scan chains, walked back from scan_out to scan_in through the flops' SI pins
# Every SDFH stores the complement of SI, and an inverter on the way adds one more inversion.
set rows {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops 0
  set inverters 0
  set first ""
  for {set stages 0} {$stages < 100000} {incr stages} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "chain $chain: [$net getName] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr flops
      set first [$inst getName]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match INV* $master] || [string match CKINVDC* $master]} {
      incr inverters
      set net [[$inst findITerm A] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "chain $chain: unexpected $master [$inst getName] on the scan path"
    }
    if {$net eq "NULL"} { error "chain $chain: open scan path at [$inst getName]" }
  }
  if {$stages == 100000} { error "chain $chain: no way back to scan_in" }
  set domain [chain_clock [[[$block findInst $first] findITerm CLK] getNet]]
  set inversions [expr {$flops + $inverters}]
  lappend rows [list $chain $domain $flops $inverters [expr {$inversions % 2 ? "inverted" : "same"}]]
}
puts [rst_table {Chain Clock Flip-flops Inverters "scan_out against scan_in"} $rows]
