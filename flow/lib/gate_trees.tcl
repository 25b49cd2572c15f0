# ============================================================================
# gate_trees.tcl : a clock gate drives its registers without a subtree
# ============================================================================

# The tree builder gives each gated net a subtree of its own: on the walk a
# gate of 22 registers spread over about 45 x 35 um drove a BUFx12 root and
# two BUFx12 leaves, and the registers read their clock about 100 ps after
# the gate's clock pin (run r92, runs/r92/l2c_walk_gate_trees.txt). The gate
# is levelled to the free registers by that delay (flow/lib/balance_gates.tcl),
# so its enable, which free registers launch, loses it from its cycle: the
# walk's worst paths end at such enables.
#
# A gate whose gated net holds only registers and latches, few enough and
# near enough to it, loses its subtree: the subtree's buffers and the tree
# builder's dummy loads go, and the registers hang on one BUFFER placed at
# their centre, which the gate, as CELL, drives. Neither form served the
# walk (runs r104 and r106), and it sets neither. Driven by an ICGx8DC
# alone, whose 5.7 fF clock pin slowed the tree nets that the gates were
# moved to, 852 register pins read over 55 ps of edge and took buffers of
# their own, and the worst slack before the repair fell from -160.4 to
# -185.4 ps; through one BUFx16f from an ICGx5, which has the clock pin of
# an ICGx1, 159 sink buffers went in and it read -152.3 ps.

proc gate_tree_is_sink {master} {
  return [regexp {^(SDF|DFF|DLL|DHL)} $master]
}

# The subtree below a gated net: its buffers, its register and latch clock
# pins, its dummy loads, and whether anything else hangs on it
proc gate_tree_parts {gated} {
  set nets   [tree_nets $gated]
  set buffers {}
  set sinks   {}
  set dummies {}
  set other   0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[gate_tree_is_sink $master]} {
        lappend sinks $iterm
        continue
      }
      if {[regexp {^(BUF|INV)} $master]} {
        set driven 0
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            set driven 1
          }
        }
        if {!$driven} {
          lappend dummies $inst
          continue
        }
        if {[regexp {^BUF} $master]} {
          lappend buffers $inst
          continue
        }
      }
      set other 1
    }
  }
  return [list $nets $buffers $sinks $dummies $other]
}

proc collapse_gate_trees {max_sinks max_um cell_name buffer_name} {
  set block  [ord::get_db_block]
  set dbu    [expr {double([$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} {
    error "gate trees: no master $cell_name"
  }
  set buffer_master [[ord::get_db] findMaster $buffer_name]
  if {$buffer_master eq "NULL"} {
    error "gate trees: no master $buffer_name"
  }

  set gates      0
  set collapsed  0
  set removed    0
  set kept_count 0
  set kept_far   0
  set kept_other 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set out    [$inst findITerm GCLK]
    set gated  [$out getNet]
    if {$gated eq "NULL"} {
      continue
    }
    incr gates
    lassign [gate_tree_parts $gated] nets buffers sinks dummies other
    if {![llength $buffers] && ![llength $dummies]} {
      continue
    }
    if {$other} {
      incr kept_other
      continue
    }
    if {[llength $sinks] > $max_sinks} {
      incr kept_count
      continue
    }
    lassign [lrange [$out getAvgXY] 1 2] gx gy
    set far 0.0
    foreach sink $sinks {
      lassign [lrange [$sink getAvgXY] 1 2] x y
      set far [expr {max($far, (abs($x - $gx) + abs($y - $gy)) / $dbu)}]
    }
    if {$far > $max_um} {
      incr kept_far
      continue
    }

    foreach sink $sinks {
      $sink disconnect
    }
    foreach dummy $dummies {
      odb::dbInst_destroy $dummy
    }
    foreach buffer $buffers {
      odb::dbInst_destroy $buffer
      incr removed
    }
    foreach net $nets {
      if {$net ne $gated} {
        odb::dbNet_destroy $net
      }
    }
    set cx 0.0
    set cy 0.0
    foreach sink $sinks {
      lassign [lrange [$sink getAvgXY] 1 2] x y
      set cx [expr {$cx + $x / double([llength $sinks])}]
      set cy [expr {$cy + $y / double([llength $sinks])}]
    }
    set name  "gate_tree_buffer_$collapsed"
    set local [odb::dbNet_create $block "${name}_clock"]
    $local setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $local
    $buffer setLocation [expr {max(0, int($cx) - [$buffer_master getWidth] / 2)}] [expr {max(0, int($cy) - [$buffer_master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    foreach sink $sinks {
      $sink connect $local
    }
    if {![$inst swapMaster $master]} {
      error "gate trees: [$inst getName] does not take $cell_name"
    }
    incr collapsed
    puts [format "gate trees: %s drives %d sinks within %.1f um, %d buffers and %d dummy loads removed" \
      [$inst getName] [llength $sinks] $far [llength $buffers] [llength $dummies]]
  }
  puts "gate trees: $collapsed of $gates clock gates drive their registers as $cell_name through one $buffer_name,\
    $removed tree buffers removed; kept: $kept_count over $max_sinks sinks,\
    $kept_far with a sink over $max_um um away, $kept_other with other loads"
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# The subtree's root buffer
# ----------------------------------------------------------------------------
# The tree builder puts a root buffer beside each gate and the subtree's
# leaf buffers below it. A gate whose output drives that root buffer alone
# drives the root's loads itself instead, as CELL, and the root buffer and
# its net go. The leaf clusters stay as the tree builder made them. An
# ICGx5, with the clock pin of an ICGx1, drives two BUFx12 leaves with
# about 25 ps where the ICGx1 and its root took about 60 ps (run r92's
# subtrees, runs/r92/l2c_walk_gate_trees.txt). Ahead of the gates' balance
# on the walk's sized tree it read -145.1 ps before the repair, against
# -137.0 ps without it (run r108), and the walk does not set it.

proc remove_gate_roots {cell_name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} {
    error "gate roots: no master $cell_name"
  }
  set gates   0
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    incr gates
    set loads {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set root [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$root getMaster] getName]]} {
      continue
    }
    set below [[$root findITerm Y] getNet]
    if {$below eq "NULL"} {
      continue
    }
    set moved {}
    foreach iterm [$below getITerms] {
      if {[$iterm isInputSignal]} {
        lappend moved $iterm
      }
    }
    foreach iterm $moved {
      $iterm disconnect
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $below
    foreach iterm $moved {
      $iterm connect $gated
    }
    if {![$inst swapMaster $master]} {
      error "gate roots: [$inst getName] does not take $cell_name"
    }
    incr removed
  }
  puts "gate roots: $removed of $gates clock gates drive their subtrees' leaves as $cell_name"
  source $::env(CONSTRAINTS_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# A gate for each leaf of its subtree
# ----------------------------------------------------------------------------
# A gate whose output drives its subtree's root buffer alone, and whose
# root drives only leaf buffers (and the tree builder's dummy loads), is
# cloned once for each leaf: each copy, as CELL, takes the leaf buffer's
# place and drives the leaf's registers, from the gate's own clock, enable
# and test enable. The first leaf takes the gate itself, which keeps its
# name; the root and leaf buffers go. The gate's delay to its registers is
# then one gate, where on the walk it was a gate and two or three buffers,
# about 100 to 145 ps at SS (runs r92 and r107), and the gates are levelled
# after this as before. On the walk's sized tree the copies took each
# enable and each gate's clock net out to the leaves' places, and the tree
# read -173.3 ps (TNS -56.2 ns) after levelling and sizing, against -137.0
# ps (TNS -31.9 ns) without them (run r111, a probe); the walk does not
# set it.

proc clone_gates {cell_name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} {
    error "gate clones: no master $cell_name"
  }
  set gates  0
  set cloned 0
  set copies 0
  set index  0
  # The gates as they stand, not the copies that the loop adds
  set originals {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend originals $inst
    }
  }
  foreach inst $originals {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    incr gates
    set loads {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set root [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$root getMaster] getName]]} {
      continue
    }
    set root_net [[$root findITerm Y] getNet]
    if {$root_net eq "NULL"} {
      continue
    }
    set leaves  {}
    set dummies {}
    set other   0
    foreach iterm [$root_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set out  [$load findITerm Y]
      if {![regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        set other 1
      } elseif {[$out getNet] eq "NULL"} {
        lappend dummies $load
      } elseif {[regexp {^BUF} [[$load getMaster] getName]]} {
        lappend leaves $load
      } else {
        set other 1
      }
    }
    if {$other || [llength $leaves] < 2} {
      continue
    }

    set clock  [[$inst findITerm CLK] getNet]
    set enable [[$inst findITerm ENA] getNet]
    set test   [[$inst findITerm SE] getNet]
    foreach dummy $dummies {
      odb::dbInst_destroy $dummy
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_net
    if {![$inst swapMaster $master]} {
      error "gate clones: [$inst getName] does not take $cell_name"
    }
    set first 1
    foreach leaf $leaves {
      set leaf_net [[$leaf findITerm Y] getNet]
      set location [$leaf getLocation]
      [$leaf findITerm Y] disconnect
      odb::dbInst_destroy $leaf
      if {$first} {
        set gate $inst
        [$gate findITerm GCLK] disconnect
        odb::dbNet_destroy $gated
        set first 0
      } else {
        incr index
        set gate [odb::dbInst_create $block $master "gate_clone_$index"]
        [$gate findITerm CLK] connect $clock
        [$gate findITerm ENA] connect $enable
        if {$test ne "NULL"} {
          [$gate findITerm SE] connect $test
        }
        incr copies
      }
      [$gate findITerm GCLK] connect $leaf_net
      $gate setLocation [lindex $location 0] [lindex $location 1]
      $gate setPlacementStatus PLACED
    }
    incr cloned
  }
  puts "gate clones: $cloned of $gates clock gates cloned for their leaves as $cell_name, $copies copies added"
  source $::env(CONSTRAINTS_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
