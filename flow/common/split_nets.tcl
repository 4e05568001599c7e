# A net that reaches both sides of a partition in the centre column gets a Steiner point over the partition, where
# no horizontal track is free, and global routing then overflows there. Each side's loads below the partition's top
# edge are therefore driven by a buffer of their own at that side's upper corner, so that the wire crosses above it.
set block [ord::get_db_block]

# The timing-driven placer's repair buffers (place*) already follow those Steiner trees, so they go first, and
# repair buffers the split nets again later.
set placer_buffers {}
foreach inst [$block getInsts] {
  if {[string match {place*} [$inst getName]] && [string match {BUF*} [[$inst getMaster] getName]]} {
    lappend placer_buffers [$inst getName]
  }
}
if {[llength $placer_buffers] > 0} {
  remove_buffers {*}$placer_buffers
}
puts "split nets: [llength $placer_buffers] placer buffers removed"


set split 0
set buffer_master [[ord::get_db] findMaster $split_buffer]
foreach name $split_around {
  set box [[$block findInst $name] getBBox]
  set west [$box xMin]
  set east [$box xMax]
  set top [$box yMax]
  set half_channel [ord::microns_to_dbu [expr {$channel / 2.0}]]
  set corner_y [expr {$top + [ord::microns_to_dbu 2.0]}]

  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver_side ""
    set side_loads(west) {}
    set side_loads(east) {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set side [expr {$y >= $top ? "north" : ($x < $west ? "west" : ($x > $east ? "east" : "centre"))}]
      if {[$iterm isOutputSignal]} {
        set driver_side $side
      } elseif {$side in {west east}} {
        lappend side_loads($side) $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver_side port
      }
    }
    if {[llength $side_loads(west)] == 0 || [llength $side_loads(east)] == 0} {
      continue
    }
    foreach side {west east} {
      if {$side eq $driver_side} {
        continue
      }
      incr split
      set buffer [odb::dbInst_create $block $buffer_master split_buffer_$split]
      set branch [odb::dbNet_create $block split_net_$split]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      foreach iterm $side_loads($side) {
        $iterm disconnect
        $iterm connect $branch
      }
      $buffer setLocation [expr {$side eq "west" ? $west - $half_channel : $east + $half_channel}] $corner_y
      $buffer setPlacementStatus PLACED
    }
  }
}
puts "split nets: $split buffers at the corners of [join $split_around {, }]"
