# Bit-slice placement

source [file dirname [info script]]/setup.tcl
load_stage $out/2_scan.odb
set block [ord::get_db_block]

# In each lane, bit i of every register-file word, accumulator and datapath
# pipeline register sits in column i, at the SDFHx1 pitch, above the lane's
# SRAMs, and the words are stacked north to south in stage order. The thread
# contexts are not scripted: the placer puts them with the SRAM interface and
# the thread control, and their rows go to the words that stay. Registers are
# listed here in that order, each a label and a pattern on the flop's name
# below its lane. The pattern's last group is the bit, any earlier group
# numbers the word. A label that starts with "control" is a packed word of
# a stage's control fields, laid out in `control_fields` below.
set registers {
  control_s1    -
  fetch         {s2_word_q\[(\d+)\]}
  fetch_hold    {fetch_hold_q\[(\d+)\]}
  control_s2    -
  rf_words      {u_rf\.g_word\[(\d+)\]\.word_q\[(\d+)\]}
  read_a        {s3_a_q\[(\d+)\]}
  read_b        {s3_b_q\[(\d+)\]}
  read_counter  {s3_counter_q\[(\d+)\]}
  control_s3    -
  mul_a         {s4_a_q\[(\d+)\]}
  mul_b         {s4_b_q\[(\d+)\]}
  mul_counter   {s4_counter_q\[(\d+)\]}
  mul_acc       {s4_acc_q\[(\d+)\]}
  mul_sum       {u_mac\.s4_sum_q\[(\d+)\]}
  mul_carry     {u_mac\.s4_carry_q\[(\d+)\]}
  control_s4    -
  accumulators  {u_mac\.g_acc\[(\d+)\]\.acc_q\[(\d+)\]}
  acc_value     {s5_value_q\[(\d+)\]}
  control_s5    -
  state_hold    {state_hold_q\[(\d+)\]}
  shift_value   {u_wb\.s6_value_q\[(\d+)\]}
  control_s6    -
  next_pc       {u_threads\.s7_pc_q\[(\d+)\]}
  control_s7    -
}

# Control fields of the stage registers, each stage's fields in the order
# in which the RTL declares them, as name below the lane and width. A
# stage's fields are packed into as few words of at most 40 bits as hold
# them, the widest word as narrow as it can be without splitting a field,
# and each word is centred on the 40 columns. Positions follow the RTL, not
# the netlist, so a bit that synthesis merged into an equal register leaves
# its column free and the other sites do not move.
set control_fields {
  control_s1 {s1_valid 1 s1_thread 8}
  control_s2 {s2_valid 1 s2_thread 8}
  control_s3 {s3_valid 1 s3_thread 8 s3_neuron 8 s3_mac 1 s3_mac_subtract 1
              s3_mac_fresh 1 s3_load_state 1 s3_store 1 s3_load_field 2
              s3_take 8 s3_alu_subtract 1 s3_shift 5 s3_round 1 s3_branch 4
              s3_target 8 s3_write_register 1 s3_destination 3
              s3_write_counter 1 s3_emit 1 s3_finish 1}
  control_s4 {s4_valid 1 s4_thread 8 s4_mac 1 s4_load_field 2 s4_take 8
              s4_alu_subtract 1 s4_shift 5 s4_round 1 s4_branch 4 s4_target 8
              s4_write_register 1 s4_destination 3 s4_write_counter 1
              s4_emit 1 s4_finish 1}
  control_s5 {s5_valid 1 s5_thread 8 s5_round 1 s5_branch 4 s5_negative 1
              s5_counter_nonzero 1 s5_target 8 s5_write_register 1
              s5_destination 3 s5_write_counter 1 s5_emit 1 s5_finish 1}
  control_s6 {s6_valid 1 s6_thread 8 s6_taken 1 s6_target 8
              s6_write_register 1 s6_destination 3 s6_write_counter 1
              s6_emit 1 s6_finish 1 u_wb.s6_fits24 1 u_wb.s6_fits16 1
              u_wb.s6_negative 1}
  control_s7 {u_threads.s7_valid 1 u_threads.s7_thread 8 u_threads.s7_finish 1}
}

set columns 40
set column_pitch 1.35
# kept free at the top of the slab for the input FIFO, under the synapse pins
set fifo_band 5.3
# kept free above the SRAMs, beyond the rows' halo
set sram_clearance 0.54

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu $column_pitch]
if { $pitch % $site_width } {
  utl::error FLW 60 "column pitch $column_pitch um is not a whole number of sites"
}

# Layout of the control words: control_site(field) is a list of word and
# first column
array set control_site {}
foreach {label fields} $control_fields {
  set total 0
  foreach {field width} $fields {
    incr total $width
  }
  set word_count [expr { ($total + $columns - 1) / $columns }]
  set target [expr { ($total + $word_count - 1) / $word_count }]
  for { set limit $target } { $limit <= $columns } { incr limit } {
    set words {}
    set current {}
    set used 0
    foreach {field width} $fields {
      if { $used + $width > $limit && [llength $current] } {
        lappend words [list $used $current]
        set current {}
        set used 0
      }
      lappend current $field $used
      incr used $width
    }
    lappend words [list $used $current]
    if { [llength $words] <= $word_count } {
      break
    }
  }
  set word 0
  foreach item $words {
    lassign $item used placed
    if { $used > $columns } {
      utl::error FLW 155 "$label: word $word needs $used columns"
    }
    set offset [expr { ($columns - $used) / 2 }]
    set control_width($label,$word) $used
    foreach {field start} $placed {
      set control_site($field) [list $label $word [expr { $offset + $start }]]
    }
    incr word
  }
}

# Collect the scripted flops: flops(lane,label,word) is a list of bit, instance
array set flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set name [plain_name $inst]
  if { ![regexp {lane\D*(\d+)} $name -> lane] } {
    continue
  }
  set found 0
  foreach {label pattern} $registers {
    if { $pattern == "-" } {
      continue
    }
    set groups [lrange [regexp -inline -- "\\.${pattern}(\\$|$)" $name] 1 end-1]
    if { ![llength $groups] } {
      continue
    }
    set bit [lindex $groups end]
    if { $bit >= $columns } {
      utl::error FLW 61 "$name: bit $bit has no column"
    }
    lappend flops($lane,$label,[join [lrange $groups 0 end-1] .]) $bit $inst
    set found 1
    break
  }
  # A stage register's control field: its column is the field's first
  # column in its word plus the bit. A stage register that is neither a
  # datapath word nor a listed field stops the stage, so that a field that
  # the RTL adds or renames is not left to the placer.
  if { !$found && [regexp {\.u_lane\.((?:u_[a-z]+\.)?s[1-7]_[a-z0-9_]+)(?:\[(\d+)\])?(?:\$|$)} $name -> field bit] } {
    regsub {_q$} $field {} field
    if { ![info exists control_site($field)] } {
      utl::error FLW 156 "$name: stage register field $field is not listed in control_fields"
    }
    if { $bit == "" } {
      set bit 0
    }
    lassign $control_site($field) label word start
    lappend flops($lane,$label,$word) [expr { $start + $bit }] $inst
    set control_found($lane,$field) 1
  }
}

# A listed field with no flop in a lane was merged by synthesis into an
# equal register (s4_round_q into s4_take_q[0], for one), whose site then
# serves both. A field that the RTL renames shows up above as an unlisted
# one, so a listed field without a flop is only noted.
set merged {}
foreach lane [lsort -integer -unique [lmap key [array names flops] { lindex [split $key ,] 0 }]] {
  foreach field [lsort [array names control_site]] {
    if { ![info exists control_found($lane,$field)] } {
      lappend merged "$field in lane $lane"
    }
  }
}
if { [llength $merged] } {
  note "control fields merged by synthesis into equal registers: [join $merged {, }]"
}
set lanes [lsort -integer -unique [lmap key [array names flops] { lindex [split $key ,] 0 }]]
if { [llength $lanes] != [lane_count] } {
  utl::error FLW 62 "scripted flops found in [llength $lanes] lanes, expected [lane_count]"
}

# Every register must be found in every lane: a renamed one would otherwise
# be left to the placer without a word
set unmatched {}
foreach lane $lanes {
  foreach {label pattern} $registers {
    if { ![llength [array names flops $lane,$label,*]] } {
      lappend unmatched "$label in lane $lane"
    }
  }
}
if { [llength $unmatched] } {
  utl::error FLW 63 "no flop matches [join $unmatched {, }]"
}

# Orientation of the rows by height
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] [$row getOrient]
}

# Fix each flop on its site (FIRM), so that global placement works around
# it, and list the site for flow/slice_check.tcl
set sites [open $out/slice_sites.tsv w]
puts $sites "# instance\tx_dbu\ty_dbu\tlane\tregister\tword\tbit"
foreach lane $lanes {
  lassign [lane_slab $lane] west east

  # Band of rows between the SRAMs and the FIFO band
  set sram_top [$core yMin]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [regexp "lane\\D*${lane}(\\D|$)" [plain_name $inst]] } {
      set sram_top [expr { max($sram_top, [[$inst getBBox] yMax]) }]
    }
  }
  set halo [ord::microns_to_dbu [expr { $::env(MACRO_ROWS_HALO_Y) + $sram_clearance }]]
  set bottom_row [expr { int(ceil(double($sram_top + $halo - [$core yMin]) / $row_height)) }]
  set top_row [expr { int(([$core yMax] - [ord::microns_to_dbu $fifo_band] - [$core yMin]) / $row_height) - 1 }]
  set band_rows [expr { $top_row - $bottom_row + 1 }]

  # Words in stage order, spread evenly over the band
  set order {}
  foreach {label pattern} $registers {
    set keys [array names flops $lane,$label,*]
    foreach word [lsort -dictionary [lmap key $keys { lindex [split $key ,] 2 }]] {
      lappend order $label $word
    }
  }
  set word_count [expr { [llength $order] / 2 }]
  if { $word_count > $band_rows } {
    utl::error FLW 64 "lane $lane: $word_count words do not fit in $band_rows rows"
  }

  # Columns centred in the slab, on the site grid. The platform's taps
  # stand at a few fixed x positions, which differ from row to row; the
  # columns step over every one of them that falls in the band, so that
  # bit i has the same x in every row and no flop covers a tap.
  set slab_west [ord::microns_to_dbu $west]
  set slab_width [ord::microns_to_dbu [expr { $east - $west }]]
  set column_0 [expr { $slab_west + ($slab_width - $columns * $pitch) / 2 }]
  set column_0 [expr { [$core xMin] + (($column_0 - [$core xMin]) / $site_width) * $site_width }]
  set band_y0 [expr { [$core yMin] + $bottom_row * $row_height }]
  set band_y1 [expr { [$core yMin] + ($top_row + 1) * $row_height }]
  set taps {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$inst getPlacementStatus] in {FIRM LOCKED} && ![[$inst getMaster] isBlock]
         && [$box yMin] >= $band_y0 && [$box yMax] <= $band_y1
         && [$box xMax] > $slab_west && [$box xMin] < $slab_west + $slab_width } {
      lappend taps [list [$box xMin] [$box xMax]]
    }
  }
  set taps [lsort -unique -integer -index 0 $taps]

  # Try each start within one pitch east of the centred one, and keep the
  # one that loses least width to the taps
  set best {}
  for { set start $column_0 } { $start < $column_0 + $pitch } { incr start $site_width } {
    set columns_x {}
    set x $start
    for { set bit 0 } { $bit < $columns } { incr bit } {
      foreach tap $taps {
        lassign $tap x0 x1
        if { $x < $x1 && $x + $pitch > $x0 } {
          set x [expr { [$core xMin] + (($x1 - [$core xMin] + $site_width - 1) / $site_width) * $site_width }]
        }
      }
      lappend columns_x $x
      set x [expr { $x + $pitch }]
    }
    if { ![llength $best] || [lindex $columns_x end] - [lindex $columns_x 0] < [lindex $best end] - [lindex $best 0] } {
      set best $columns_x
    }
  }
  set column_x $best
  set spread [expr { [lindex $column_x end] - [lindex $column_x 0] - ($columns - 1) * $pitch }]
  if { [lindex $column_x end] + $pitch > $slab_west + $slab_width } {
    utl::error FLW 65 "lane $lane: the columns run past the slab's east edge"
  }

  # Rows: two a word, one of flops and one for the logic between words.
  # Where the band is short of that, the pairs of neighbouring words that
  # are narrowest together, by their widths in the RTL, sit in neighbouring
  # rows; ties go to the northmost pair.
  set short [expr { 2 * ($word_count - 1) + 1 - $band_rows }]
  set widths {}
  foreach {label word} $order {
    if { [info exists control_width($label,$word)] } {
      lappend widths $control_width($label,$word)
    } else {
      lappend widths [expr { [llength $flops($lane,$label,$word)] / 2 }]
    }
  }
  set candidates {}
  for { set index 1 } { $index < $word_count } { incr index } {
    lappend candidates [list [expr { [lindex $widths [expr { $index - 1 }]] + [lindex $widths $index] }] $index]
  }
  set single {}
  foreach candidate [lrange [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] 0 [expr { $short - 1 }]] {
    dict set single [lindex $candidate 1] 1
  }
  set word_rows {}
  set row $top_row
  for { set index 0 } { $index < $word_count } { incr index } {
    if { $index } {
      incr row [expr { [dict exists $single $index] ? -1 : -2 }]
    }
    lappend word_rows $row
  }
  if { $row < $bottom_row } {
    utl::error FLW 158 "lane $lane: the words run below the band"
  }
  set pairs {}
  foreach index [lsort -integer [dict keys $single]] {
    lappend pairs "[join [lrange $order [expr { 2 * $index - 2 }] [expr { 2 * $index - 1 }]] .]/[join [lrange $order [expr { 2 * $index }] [expr { 2 * $index + 1 }]] .]"
  }
  note "lane $lane: words in neighbouring rows: [join $pairs {, }]"

  set index 0
  foreach {label word} $order {
    set row [lindex $word_rows $index]
    set y [expr { [$core yMin] + $row * $row_height }]
    set orient [dict get $rows $y]
    foreach {bit inst} $flops($lane,$label,$word) {
      if { [[$inst getMaster] getWidth] > $pitch } {
        utl::error FLW 66 "[plain_name $inst] is wider than a column"
      }
      $inst setOrient $orient
      $inst setLocation [lindex $column_x $bit] $y
      $inst setPlacementStatus FIRM
      puts $sites "[$inst getName]\t[lindex $column_x $bit]\t$y\t$lane\t$label\t$word\t$bit"
    }
    incr index
  }
  note [format "lane %d: %d words on %d rows from y %.2f to %.2f um, columns from x %.3f to %.3f um, %.3f um of tap gaps" \
    $lane $word_count $band_rows [ord::dbu_to_microns $band_y0] [ord::dbu_to_microns $band_y1] \
    [ord::dbu_to_microns [lindex $column_x 0]] [ord::dbu_to_microns [expr { [lindex $column_x end] + $pitch }]] \
    [ord::dbu_to_microns $spread]]
}
source [file dirname [info script]]/strip_place.tcl
close $sites

set total 0
foreach key [array names flops] {
  incr total [expr { [llength $flops($key)] / 2 }]
}
note "scripted flops: $total"

source [file dirname [info script]]/slice_check.tcl
write_stage 3_1_slice
