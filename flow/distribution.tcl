# ============================================================================
# distribution.tcl
# Planned clock distribution below the DIST and STAT gates
# ============================================================================

# Cells and spacing of the plan (specification, section 9.3). The spine
# and hub buffers drive up to six arms or ten branches, so they are the
# strongest buffers of the kit. Below the cluster buffer a single level of
# leaf buffers, each sized to its own group of sinks, stands in place of a
# tree from the tree builder.
set spine_cell         BUFx24_ASAP7_75t_L
set repeater_cell      BUFx16f_ASAP7_75t_L
set cluster_cell       BUFx8_ASAP7_75t_L
set spine_pitch        90.0
set cluster_sinks      120
set cluster_span       60.0
set leaf_sinks         24
set leaf_span          40.0
set leaf_sizes         {8 BUFx4_ASAP7_75t_L 16 BUFx6f_ASAP7_75t_L 24 BUFx8_ASAP7_75t_L}
set pad_cell           BUFx4_ASAP7_75t_L
set pad_tolerance      8.0
set pad_rounds         4

# ----------------------------------------------------------------------------
# Floorplan zones
# ----------------------------------------------------------------------------

# Band edges, the west strip and the vertical channels, from the placed
# macros. Every arm runs in these zones, where its repeaters can stand.
proc distribution_zones {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set partitions {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set span [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                   [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    lappend macros $span
    if {[[$inst getMaster] getName] eq "mlse_chan"} {
      lappend partitions $span
    }
  }
  set partitions [lsort -real -index 0 $partitions]
  set macros     [lsort -real -index 0 $macros]

  set chan_bottom [lindex $partitions 0 1]
  set chan_top    [lindex $partitions 0 3]
  set core_left   [ord::dbu_to_microns [$core xMin]]
  set core_right  [ord::dbu_to_microns [$core xMax]]
  set core_bottom [ord::dbu_to_microns [$core yMin]]
  set core_top    [ord::dbu_to_microns [$core yMax]]

  # Channels between neighbouring macros, measured at the partitions' height
  set channels {}
  set previous_right [lindex $partitions 0 0]
  foreach span $macros {
    lassign $span left bottom right top
    if {$left - $previous_right > 4.0} {
      lappend channels [expr {($left + $previous_right) / 2}]
    }
    set previous_right [expr {max($previous_right, $right)}]
  }
  if {$core_right - $previous_right > 4.0} {
    lappend channels [expr {($core_right + $previous_right) / 2}]
  }

  return [dict create \
    west_x      [expr {($core_left + [lindex $partitions 0 0]) / 2}] \
    west_right  [lindex $partitions 0 0] \
    east_left   [lindex $partitions end 2] \
    north_y     [expr {($chan_top + $core_top) / 2}] \
    south_y     [expr {($core_bottom + $chan_bottom) / 2}] \
    chan_bottom $chan_bottom \
    chan_top    $chan_top \
    channels    $channels]
}

proc nearest_channel {zones x} {
  set best ""
  foreach channel [dict get $zones channels] {
    if {$best eq "" || abs($channel - $x) < abs($best - $x)} {
      set best $channel
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Sinks and clusters
# ----------------------------------------------------------------------------

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
  }
  return $sinks
}

# Sinks fall first into the zone they stand in, so that no cluster reaches
# across a partition, then into clusters of about cluster_sinks and at most
# about cluster_span across, by a few rounds of k-means from evenly spread
# seeds.
proc sink_zone {zones x y} {
  if {$y >= [dict get $zones chan_top]}    { return north }
  if {$x <= [dict get $zones west_right]}  { return west }
  if {$x >= [dict get $zones east_left]}   { return east }
  if {$y <= [dict get $zones chan_bottom]} { return south }
  return channel_[format %.0f [nearest_channel $zones $x]]
}

proc kmeans {points count} {
  set sorted [lsort -real -index 0 $points]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    set point [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $count)}]]
    lappend centres [lrange $point 0 1]
  }
  for {set round 0} {$round < 12} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      set index 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set centres {}
    foreach group $members {
      if {![llength $group]} continue
      set sum_x 0.0
      set sum_y 0.0
      foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
    set count [llength $centres]
  }
  return [lsearch -all -inline -not $members {}]
}

# The cluster buffer stands at the sink nearest the cluster's centre, which
# lies on a row even where the centre falls on a macro.
proc cluster_centre {group} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $group {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set mean_x [expr {$sum_x / [llength $group]}]
  set mean_y [expr {$sum_y / [llength $group]}]
  set best ""
  set best_distance Inf
  foreach point $group {
    set distance [expr {abs([lindex $point 0] - $mean_x) + abs([lindex $point 1] - $mean_y)}]
    if {$distance < $best_distance} {
      set best [lrange $point 0 1]
      set best_distance $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Buffers and arms
# ----------------------------------------------------------------------------

proc place_clock_buffer {master_name name input x y} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $output
}

# Repeaters at spine_pitch along a path of corner points, then the end
# buffer at the last point, so the path ends on a net of its own.
proc buffered_path {prefix input points end_cell} {
  global repeater_cell spine_pitch
  set legs {}
  set total 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend legs [list $from $to $total $length]
    set total [expr {$total + $length}]
  }

  set net $input
  set count 0
  for {set position $spine_pitch} {$position < $total - 0.5 * $spine_pitch} \
      {set position [expr {$position + $spine_pitch}]} {
    foreach leg $legs {
      lassign $leg from to start length
      if {$position <= $start + $length} break
    }
    set fraction [expr {$length > 0 ? ($position - $start) / $length : 0.0}]
    set x [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}]
    set y [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]
    set net [place_clock_buffer $repeater_cell ${prefix}_$count $net $x $y]
    incr count
  }
  lassign [lindex $points end] x y
  set net [place_clock_buffer $end_cell ${prefix}_$count $net $x $y]
  return [list $net [incr count]]
}

# Clusters between the partitions join the north or the south arm of
# their side by height.
proc arm_of {zones bank_x x y} {
  set side [expr {$x < $bank_x ? "west" : "east"}]
  set zone [sink_zone $zones $x $y]
  switch -glob $zone {
    north   { return north_$side }
    south   { return south_$side }
    west    { return west }
    east    { return east }
    default {
      if {$y > ([dict get $zones chan_top] + [dict get $zones chan_bottom]) / 2} {
        return north_$side
      }
      return south_$side
    }
  }
}

# Corner points of an arm from the bank to its hub, and whether its
# branches leave the hub along x first. Arms leave the bank in the north
# band. The west and east arms turn down the west strip or a channel to the
# mean height of their clusters. The south arms go down the channel nearest
# their clusters and along the south band to their mean position.
proc arm_path {zones arm bank_x centres} {
  set mean_x [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]] / double([llength $centres])}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / double([llength $centres])}]
  set north_y [dict get $zones north_y]
  set south_y [dict get $zones south_y]
  switch -glob $arm {
    north_* {
      return [list x_first [list $bank_x $north_y] [list $mean_x $north_y]]
    }
    south_* {
      set channel [nearest_channel $zones $mean_x]
      return [list x_first [list $bank_x $north_y] [list $channel $north_y] \
                [list $channel $south_y] [list $mean_x $south_y]]
    }
    west {
      set west_x [dict get $zones west_x]
      return [list y_first [list $bank_x $north_y] [list $west_x $north_y] [list $west_x $mean_y]]
    }
    east {
      set channel [nearest_channel $zones $mean_x]
      return [list y_first [list $bank_x $north_y] [list $channel $north_y] [list $channel $mean_y]]
    }
  }
}

# ----------------------------------------------------------------------------
# Distribution of one gate
# ----------------------------------------------------------------------------

# The gate drives one spine buffer in the bank. Each arm is a chain of
# repeaters from there to its hub, and each cluster gets a buffered branch
# from its hub that ends in the cluster buffer. The tree builder then works
# only below the cluster buffers. Returns the cluster nets and the plan.
proc build_distribution {gate tag} {
  global spine_cell cluster_cell cluster_sinks cluster_span
  set block [ord::get_db_block]
  set zones [distribution_zones]
  set inst  [$block findInst $gate]
  set root  [[$inst findITerm GCLK] getNet]
  lassign [$inst getLocation] gate_x gate_y
  set bank_x [ord::dbu_to_microns $gate_x]
  set bank_y [ord::dbu_to_microns $gate_y]

  # Clusters by zone
  set sinks [net_sinks $root]
  set by_zone {}
  foreach sink $sinks {
    lassign $sink x y
    dict lappend by_zone [sink_zone $zones $x $y] $sink
  }
  set arms {}
  dict for {zone members} $by_zone {
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set count [expr {max(1, int(round(double([llength $members]) / $cluster_sinks)), \
                        int(ceil($span / $cluster_span)))}]
    foreach group [kmeans $members $count] {
      set centre [cluster_centre $group]
      dict lappend arms [arm_of $zones $bank_x {*}$centre] [list $centre $group]
    }
  }

  foreach sink $sinks {
    [lindex $sink 2] disconnect
  }
  set spine [place_clock_buffer $spine_cell clkspine_${tag} $root $bank_x [expr {$bank_y - 1.08}]]

  set cluster_nets {}
  set plan {}
  set index 0
  foreach arm [lsort [dict keys $arms]] {
    set clusters [dict get $arms $arm]
    set path [arm_path $zones $arm $bank_x [lmap cluster $clusters {lindex $cluster 0}]]
    set order [lindex $path 0]
    lassign [buffered_path clkarm_${tag}_$arm $spine [lrange $path 1 end] $spine_cell] hub repeaters
    lassign [lindex $path end] hub_x hub_y

    foreach cluster $clusters {
      lassign $cluster centre group
      lassign $centre x y
      if {$order eq "x_first"} {
        set points [list [list $hub_x $hub_y] [list $x $hub_y] [list $x $y]]
      } else {
        set points [list [list $hub_x $hub_y] [list $hub_x $y] [list $x $y]]
      }
      lassign [buffered_path clkbranch_${tag}_$index $hub $points $cluster_cell] net branch_repeaters
      foreach sink $group {
        [lindex $sink 2] connect $net
      }
      lappend cluster_nets [$net getName]
      lappend plan [format "%-5s %-11s cluster %3d %4d sinks at (%6.1f, %6.1f)  arm %d buffers, branch %d" \
        $tag $arm $index [llength $group] $x $y $repeaters $branch_repeaters]
      incr index
    }
  }
  puts [join $plan \n]
  return [list $cluster_nets $plan]
}

# ----------------------------------------------------------------------------
# Leaf buffers
# ----------------------------------------------------------------------------

proc group_span {group} {
  set xs [lmap point $group {lindex $point 0}]
  set ys [lmap point $group {lindex $point 1}]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# The sinks of each cluster net fall into groups of at most leaf_sinks
# within leaf_span, each behind a buffer of its own at its centre. The
# group count grows until every group fits. Returns the leaf count.
proc build_leaf_buffers {cluster_nets} {
  global leaf_sinks leaf_span leaf_sizes
  set block [ord::get_db_block]
  set leaves 0
  set by_master {}
  foreach name $cluster_nets {
    set net   [$block findNet $name]
    set sinks [net_sinks $net]
    set count [expr {int(ceil(double([llength $sinks]) / $leaf_sinks))}]
    for {set round 0} {$round < 20} {incr round} {
      set groups [kmeans $sinks $count]
      set fits 1
      foreach group $groups {
        if {[llength $group] > $leaf_sinks || [group_span $group] > $leaf_span} {
          set fits 0
        }
      }
      if {$fits} break
      incr count
    }
    if {!$fits} {
      error "$name: no grouping of [llength $sinks] sinks into leaves of $leaf_sinks within $leaf_span um"
    }

    foreach sink $sinks {
      [lindex $sink 2] disconnect
    }
    set index 0
    foreach group $groups {
      foreach {most master} $leaf_sizes {
        if {[llength $group] <= $most} break
      }
      lassign [cluster_centre $group] x y
      set leaf [place_clock_buffer $master [string map {clkbranch_ clkleaf_} [string range $name 0 end-4]]_$index $net $x $y]
      foreach sink $group {
        [lindex $sink 2] connect $leaf
      }
      dict incr by_master $master
      incr index
      incr leaves
    }
  }
  puts "Leaf buffers: $leaves below [llength $cluster_nets] clusters, by master $by_master"
  return $leaves
}

# ----------------------------------------------------------------------------
# Matching the clusters
# ----------------------------------------------------------------------------

# Mean rising latency at each cluster's sinks, found by walking every clock
# pin up to its cluster net.
proc cluster_means {cluster_nets corner} {
  sta::worst_slack_cmd max
  set wanted {}
  foreach name $cluster_nets {
    dict set wanted $name 1
  }
  set sums {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      if {[dict exists $wanted [$net getName]]} break
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set net "NULL"
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} {
        set net "NULL"
        break
      }
      set net [$input getNet]
    }
    if {$net eq "NULL" || ![dict exists $wanted [$net getName]]} continue
    set latency [pin_latency $pin $corner]
    if {$latency eq ""} continue
    dict lappend sums [$net getName] $latency
  }
  set means {}
  foreach name $cluster_nets {
    if {![dict exists $sums $name]} {
      error "no clock pins found below $name"
    }
    set values [dict get $sums $name]
    dict set means $name [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }
  return $means
}

# Delay buffers stand in front of the cluster buffer that drives the named
# net, beside it, one chain per cluster.
proc cluster_buffer {net_name} {
  return [[[[ord::get_db_block] findNet $net_name] getFirstOutput] getInst]
}

proc add_cluster_pad {net_name name} {
  global pad_cell
  set buffer [cluster_buffer $net_name]
  set input  [$buffer findITerm A]
  set parent [$input getNet]
  lassign [$buffer getLocation] x y
  $input disconnect
  set net [place_clock_buffer $pad_cell $name $parent \
    [ord::dbu_to_microns [expr {$x + 540}]] [ord::dbu_to_microns $y]]
  $input connect $net
}

proc remove_cluster_pad {net_name} {
  set buffer [cluster_buffer $net_name]
  set input  [$buffer findITerm A]
  set pad    [[$input getNet] getFirstOutput]
  if {$pad eq "NULL" || ![string match clkpad_* [[$pad getInst] getName]]} {
    return 0
  }
  set pad_inst [$pad getInst]
  set pad_net  [$input getNet]
  set parent   [[$pad_inst findITerm A] getNet]
  $input disconnect
  $input connect $parent
  odb::dbInst_destroy $pad_inst
  odb::dbNet_destroy $pad_net
  return 1
}

# Clusters are padded to the latest mean of all the named clusters and the
# given target. Each round adds or takes away whole delay stages by the
# measured stage delay, until every cluster is within the tolerance.
# Returns the number of delay buffers and the target.
proc match_clusters {cluster_nets target corner {prefix clkpad}} {
  global pad_tolerance pad_rounds
  set means  [cluster_means $cluster_nets $corner]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  if {$target eq "" || $target < $latest} {
    set target $latest
  }
  set pads  [dict map {name mean} $means {expr 0}]
  set stage 26.0
  set serial 0
  for {set round 0} {$round < $pad_rounds} {incr round} {
    set changed {}
    dict for {name mean} $means {
      # Whole stages only up to the target: the last stage is trimmed
      # afterwards (trim_cluster_pads), between about 16 ps (BUFx6f) and
      # 62 ps (HB4xp67) at SS. A cluster short of a whole stage still gets
      # one, and one that a stage put less than a stage late keeps it.
      set steps [expr {int(floor(($target - $mean) / $stage))}]
      if {$steps == 0 && $target - $mean > $pad_tolerance && [dict get $pads $name] == 0} {
        set steps 1
      }
      if {$steps < 0 && $mean - $target < $stage} {
        set steps 0
      }
      if {abs($target - $mean) <= $pad_tolerance || $steps == 0} continue
      for {set i 0} {$i < $steps} {incr i} {
        add_cluster_pad $name ${prefix}_$serial
        incr serial
        dict incr pads $name
      }
      for {set i 0} {$i < -$steps && [dict get $pads $name] > 0} {incr i} {
        remove_cluster_pad $name
        dict incr pads $name -1
      }
      dict set changed $name [list $mean $steps]
    }
    if {![dict size $changed]} break
    refresh_parasitics
    set means [cluster_means $cluster_nets $corner]

    # Stage delay measured over the clusters that changed
    set total_steps 0
    set total_delay 0.0
    dict for {name change} $changed {
      lassign $change before steps
      incr total_steps [expr {abs($steps)}]
      set total_delay [expr {$total_delay + abs([dict get $means $name] - $before)}]
    }
    set stage [expr {max(10.0, $total_delay / $total_steps)}]
    set values [dict values $means]
    puts [format "Round %d: %d clusters changed, stage %.1f ps, means %.1f to %.1f ps, target %.1f ps" \
      $round [dict size $changed] $stage [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]
  }
  set added [tcl::mathop::+ {*}[dict values $pads]]
  set values [dict values $means]
  puts [format "Clusters matched to %.1f ps: %d delay buffers, means %.1f to %.1f ps" \
    $target $added [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  return [list $added $target]
}

# ----------------------------------------------------------------------------
# Trimming delay stages
# ----------------------------------------------------------------------------

# Masters that a delay stage may take when it is trimmed. The hold buffers
# (HB*) are slower than any BUF and extend the range upwards.
set trim_cells [lmap name {
  BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67
} { string cat ${name}_ASAP7_75t_L }]

# After the tree, timing follows placement estimates; on the routed top
# (eco.tcl, which sets ::routed_parasitics) the extracted values stand and
# only the timing is updated.
proc refresh_parasitics {} {
  if {![info exists ::routed_parasitics]} {
    estimate_parasitics -placement
  }
}

# The partition branches are delayed at their regional gates: whole stages
# while they stay below the target, then the last stage of each is trimmed
# (R13: whole stages alone left the four partition pins 21 ps apart in R12).
proc balance_partition_roots {target corner} {
  foreach index {0 1 2 3} {
    set root u_gate_ch$index.u_icg
    set before [pin_latency_named u_ch$index/core_clk $corner]
    if {$target - $before < 5} continue
    insert_delay_buffer $root 0
    estimate_parasitics -placement
    set stage [expr {max([pin_latency_named u_ch$index/core_clk $corner] - $before, 1.0)}]
    set count [expr {max(1, int(floor(($target - $before) / $stage)))}]
    for {set i 1} {$i < $count} {incr i} {
      insert_delay_buffer $root $i
    }
  }
  estimate_parasitics -placement
  trim_partition_stages $target $corner
}

# The delay stage that a partition's regional gate drives takes the trim
# master that brings the partition's clock pin closest to the target. All
# four are tried together, master by master, since each changes only its
# own pin.
proc trim_partition_stages {target corner} {
  global trim_cells
  set block [ord::get_db_block]
  set stages {}
  foreach index {0 1 2 3} {
    set net [[[$block findInst u_gate_ch$index.u_icg] findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clkdelay_* [[$iterm getInst] getName]]} {
        dict set stages $index [[$iterm getInst] getName]
      }
    }
  }
  set best {}
  dict for {index inst_name} $stages {
    set inst [$block findInst $inst_name]
    dict set best $index [list [[$inst getMaster] getName] \
      [expr {abs([pin_latency_named u_ch$index/core_clk $corner] - $target)}]]
  }
  foreach cell $trim_cells {
    dict for {index inst_name} $stages {
      replace_cell $inst_name $cell
    }
    refresh_parasitics
    dict for {index inst_name} $stages {
      set error [expr {abs([pin_latency_named u_ch$index/core_clk $corner] - $target)}]
      if {$error < [lindex [dict get $best $index] 1]} {
        dict set best $index [list $cell $error]
      }
    }
  }
  dict for {index inst_name} $stages {
    replace_cell $inst_name [lindex [dict get $best $index] 0]
  }
  refresh_parasitics
  foreach index {0 1 2 3} {
    puts [format "u_ch%d/core_clk: %.1f ps, target %.1f ps" \
      $index [pin_latency_named u_ch$index/core_clk $corner] $target]
  }
}

# The last delay stage of each padded cluster takes the trim master that
# brings the cluster's mean closest to the target (R13: whole stages of
# about 24 ps left the cluster means 23 ps apart in R12). All clusters are
# tried together, master by master. Returns the largest remaining error.
proc trim_cluster_pads {cluster_nets target corner} {
  global trim_cells
  set pads {}
  foreach name $cluster_nets {
    set driver [[[[cluster_buffer $name] findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match clkpad_* [[$driver getInst] getName]]} {
      dict set pads $name [[$driver getInst] getName]
    }
  }
  set means [cluster_means $cluster_nets $corner]
  set best {}
  dict for {name pad} $pads {
    set inst [[ord::get_db_block] findInst $pad]
    dict set best $name [list [[$inst getMaster] getName] [expr {abs([dict get $means $name] - $target)}]]
  }
  foreach cell $trim_cells {
    dict for {name pad} $pads {
      replace_cell $pad $cell
    }
    refresh_parasitics
    set means [cluster_means $cluster_nets $corner]
    dict for {name pad} $pads {
      set error [expr {abs([dict get $means $name] - $target)}]
      if {$error < [lindex [dict get $best $name] 1]} {
        dict set best $name [list $cell $error]
      }
    }
  }
  dict for {name pad} $pads {
    replace_cell $pad [lindex [dict get $best $name] 0]
  }
  refresh_parasitics
  set means [cluster_means $cluster_nets $corner]
  set values [dict values $means]
  puts [format "Cluster pads trimmed: %d clusters, means %.1f to %.1f ps, target %.1f ps" \
    [dict size $pads] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]
  return $means
}

# ----------------------------------------------------------------------------
# Clock-pin slew
# ----------------------------------------------------------------------------

# Clock-pin slew is judged at typical against 60 ps. A tree buffer whose
# clock pins see more than leaf_slew_limit at SS takes the next larger
# buffer (R12: 76 ps at SS and 65 ps at TT, at a cfg_clk leaf whose sinks
# spread over 52 um).
set leaf_slew_limit 66.0
set leaf_cells [lmap name {BUFx4 BUFx6f BUFx8 BUFx12 BUFx16f BUFx24} { string cat ${name}_ASAP7_75t_L }]

proc strengthen_clock_leaves {} {
  global leaf_slew_limit leaf_cells
  set resized 0
  for {set round 0} {$round < 3} {incr round} {
    set slow {}
    foreach pin [all_registers -clock_pins] {
      if {[get_property $pin slew_max] <= $leaf_slew_limit} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set next [lsearch $leaf_cells [[$inst getMaster] getName]]
      if {$next < 0 || $next == [llength $leaf_cells] - 1} continue
      dict set slow [$inst getName] [lindex $leaf_cells [expr {$next + 1}]]
    }
    if {![dict size $slow]} break
    dict for {name cell} $slow {
      replace_cell $name $cell
      incr resized
    }
    refresh_parasitics
  }
  puts "Clock leaves resized for slew: $resized"
  return $resized
}
