# ===========================================================================
# cell_mix.tcl  SLVT share of each level and the block
# ===========================================================================

# the specification's limit, in each level and in the block
set slvt_limit_pct 32.0
set stages {6_final 5_route 4_cts 3_6_place_repair_timing 3_place}

proc stop { text } {
  puts "SLVT SHARE FAIL: $text"
  exit 1
}

# ---------------------------------------------------------------------------
# Databases
# ---------------------------------------------------------------------------

# A later stage that is older than an earlier one is left from a previous
# run, so it is skipped.
proc latest_database { path } {
  global stages
  if { [file isfile $path] } {
    return $path
  }
  if { ![file isdirectory $path] } {
    stop "no database or results folder $path"
  }
  set present {}
  foreach stage $stages {
    set odb [file join $path $stage.odb]
    if { [file isfile $odb] } {
      lappend present $odb
    }
  }
  for { set index 0 } { $index < [llength $present] } { incr index } {
    set odb [lindex $present $index]
    set current 1
    foreach earlier [lrange $present [expr {$index + 1}] end] {
      if { [file mtime $odb] < [file mtime $earlier] } {
        set current 0
      }
    }
    if { $current } {
      return $odb
    }
    puts "[file tail $odb] is older than an earlier stage's database, so it is left out"
  }
  stop "no database of a placed stage in $path"
}

proc load_block { path } {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if { $chip == "NULL" } {
    stop "$path holds no design"
  }
  return [$chip getBlock]
}

# ---------------------------------------------------------------------------
# Counting
# ---------------------------------------------------------------------------

# Taps, fillers and decaps have no function and are left out, as are the
# SRAM macros and tiles. Every other master must carry a kit Vt suffix.
proc count_cells { block } {
  set counts [dict create SL 0 L 0 R 0 physical 0 blocks 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if { [$master isBlock] } {
      dict incr counts blocks
      continue
    }
    if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
      dict incr counts physical
      continue
    }
    if { ![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt] } {
      stop "[$inst getName] has master $name, which has no ASAP7 Vt suffix"
    }
    dict incr counts $vt
  }
  return $counts
}

proc logic_cells { counts } {
  return [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
}

proc share { slvt cells } {
  if { $cells == 0 } {
    stop "no standard cells counted"
  }
  return [expr {100.0 * $slvt / $cells}]
}

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

# Each names a database, or a results folder whose latest stage is taken.
foreach name {CELL_MIX_TILE CELL_MIX_TOP} {
  if { ![info exists ::env($name)] } {
    stop "$name is not set"
  }
}
set tile_odb [latest_database $::env(CELL_MIX_TILE)]
set top_odb  [latest_database $::env(CELL_MIX_TOP)]
set tile     [load_block $tile_odb]
set top      [load_block $top_odb]

# The self-test turns every fifth RVT or LVT cell of the tile to its SLVT
# twin, which lifts the tile and the block above the limit.
if { [info exists ::env(CELL_MIX_SELFTEST)] && $::env(CELL_MIX_SELFTEST) == 1 } {
  set db      [[$tile getChip] getDb]
  set swapped 0
  set index   0
  foreach inst [$tile getInsts] {
    set name [[$inst getMaster] getName]
    if { ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
      continue
    }
    incr index
    if { $index % 5 } {
      continue
    }
    set twin [$db findMaster "${stem}SL"]
    if { $twin != "NULL" && [$inst swapMaster $twin] } {
      incr swapped
    }
  }
  puts "self-test: $swapped tile cells turned to SLVT in memory"
}

set tile_counts [count_cells $tile]
set top_counts  [count_cells $top]

set tile_copies 0
foreach inst [$top getInsts] {
  if { [[$inst getMaster] getName] == [$tile getName] } {
    incr tile_copies
  }
}
if { $tile_copies == 0 } {
  stop "$top_odb holds no instance of [$tile getName]"
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set failed 0
set rows {}
set block_slvt  [expr {$tile_copies * [dict get $tile_counts SL] + [dict get $top_counts SL]}]
set block_cells [expr {$tile_copies * [logic_cells $tile_counts] + [logic_cells $top_counts]}]
lappend rows [list [$tile getName] [file tail $tile_odb] [dict get $tile_counts SL] [logic_cells $tile_counts]]
lappend rows [list [$top getName] [file tail $top_odb] [dict get $top_counts SL] [logic_cells $top_counts]]
lappend rows [list "block" "$tile_copies tiles + top" $block_slvt $block_cells]

puts [format "%-12s %-28s %8s %8s %7s" level database slvt cells share]
foreach row $rows {
  lassign $row level database slvt cells
  set percent [share $slvt $cells]
  set verdict ok
  if { $percent > $slvt_limit_pct } {
    set verdict "above $slvt_limit_pct%"
    incr failed
  }
  puts [format "%-12s %-28s %8d %8d %6.2f%%  %s" $level $database $slvt $cells $percent $verdict]
}
foreach {level counts} [list [$tile getName] $tile_counts [$top getName] $top_counts] {
  puts "$level: LVT [dict get $counts L], RVT [dict get $counts R], left out [dict get $counts physical] taps, fillers and decaps and [dict get $counts blocks] macros"
}

set summary [format "tile %.2f%%, top %.2f%%, block %.2f%% SLVT (limit %.0f%%)" \
  [share [dict get $tile_counts SL] [logic_cells $tile_counts]] \
  [share [dict get $top_counts SL] [logic_cells $top_counts]] \
  [share $block_slvt $block_cells] $slvt_limit_pct]
if { [info exists ::env(CELL_MIX_SELFTEST)] && $::env(CELL_MIX_SELFTEST) == 1 } {
  if { $failed } {
    puts "SLVT SHARE SELFTEST PASS: the planted SLVT cells were caught, $summary"
    exit 0
  }
  puts "SLVT SHARE SELFTEST FAIL: the planted SLVT cells were not caught, $summary"
  exit 1
}
if { $failed } {
  puts "SLVT SHARE FAIL: $summary"
  exit 1
}
puts "SLVT SHARE PASS: $summary"
