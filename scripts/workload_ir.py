#!/usr/bin/env python3
"""Static IR drop of VDD and VSS fed from the core supply pads, for each workload's instance power."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORKLOADS = ("fullload", "partial", "idle")
LABELS = {"fullload": "full load", "partial": "one axis", "idle": "idle"}
RAILS = {"VDD": ("sg13g2_IOPadVdd", "vdd"), "VSS": ("sg13g2_IOPadVss", "vss")}
PADS_PER_RAIL = 5
SUPPLY_V = 1.08
THREADS = 4


def fail(message):
    print(f"FAIL {message}")
    print("FAIL")
    sys.exit(1)


def make_variable(name):
    if os.environ.get(name):
        return os.environ[name]
    result = subprocess.run(["make", "-s", "-f", "Makefile", f"--eval=print-var: ; @echo $({name})", "print-var"],
                            cwd=ROOT, capture_output=True, text=True)
    value = result.stdout.strip()
    if result.returncode != 0 or not value:
        fail(f"make gave no value for {name}")
    return value


# KIT RESISTANCES
def kit_resistances(tech_lef):
    """Sheet resistance of each routing layer and resistance of each cut layer, as the LEF gives them."""
    values = {}
    layer = kind = None
    for line in open(tech_lef):
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "LAYER":
            layer, kind = fields[1], None
        elif layer and len(fields) >= 2 and fields[0] == "TYPE":
            kind = fields[1]
        elif layer and fields[:2] == ["RESISTANCE", "RPERSQ"] and kind == "ROUTING":
            values[layer] = float(fields[2])
        elif layer and fields[:1] == ["RESISTANCE"] and kind == "CUT":
            values[layer] = float(fields[1])
        elif layer and fields[:2] == ["END", layer]:
            layer = kind = None
    return values


# POWER TABLES
def read_table(path):
    """Total power of each instance, by its unescaped name."""
    if not os.path.isfile(path):
        fail(f"power table {path} not found")
    powers = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if not line.strip():
            continue
        try:
            if len(fields) != 6:
                raise ValueError
            watts = float(fields[5])
        except ValueError:
            # A header line is allowed at the top only.
            if number == 1:
                continue
            fail(f"{path} line {number}: not instance, cell and four power figures")
        if fields[0] in powers:
            fail(f"{path} line {number}: {fields[0]} listed twice")
        powers[fields[0]] = watts
    if not powers:
        fail(f"{path} holds no instance")
    return powers


def write_case(path, powers, scale):
    with open(path, "w") as out:
        for name, watts in powers.items():
            out.write(f"{name}\t{watts * scale!r}\n")


# ANALYSIS
# No Liberty is read. PDNSim adds each instance's STA power to the power set
# for it, so with the libraries loaded a grid set to 0 W everywhere still
# showed 3.6 mV of drop on VDD.
IR_TCL = """read_db {odb}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# KIT RESISTANCES
# A database written by the flow holds the layer values of the platform's
# setRC.tcl (Metal1 ten times the technology LEF's), so every layer takes the
# LEF's figure.
foreach {{layer ohms}} {{{resistances}}} {{
  [$tech findLayer $layer] setResistance $ohms
}}

proc box_of {{object}} {{
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}}

proc overlap {{a b}} {{
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set box [list [expr {{max($ax1, $bx1)}}] [expr {{max($ay1, $by1)}}] [expr {{min($ax2, $bx2)}}] [expr {{min($ay2, $by2)}}]]
  lassign $box x1 y1 x2 y2
  return [expr {{$x1 < $x2 && $y1 < $y2 ? $box : ""}}]
}}

# Sharing an edge or more, not just a corner point
proc abutting {{a b}} {{
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {{min($ax2, $bx2) - max($ax1, $bx1)}}]
  set dy [expr {{min($ay2, $by2) - max($ay1, $by1)}}]
  return [expr {{$dx >= 0 && $dy >= 0 && $dx + $dy > 0}}]
}}

# Master box to die coordinates, as dbTransform does it
proc placed {{inst box}} {{
  lassign [$inst getOrigin] dx dy
  set xs {{}}
  set ys {{}}
  foreach {{x y}} $box {{
    switch [$inst getOrient] {{
      R90 {{lassign [list [expr {{-$y}}] $x] x y}}
      R180 {{lassign [list [expr {{-$x}}] [expr {{-$y}}]] x y}}
      R270 {{lassign [list $y [expr {{-$x}}]] x y}}
      MY {{set x [expr {{-$x}}]}}
      MX {{set y [expr {{-$y}}]}}
      MYR90 {{lassign [list [expr {{-$y}}] [expr {{-$x}}]] x y}}
      MXR90 {{lassign [list $y $x] x y}}
    }}
    lappend xs [expr {{$x + $dx}}]
    lappend ys [expr {{$y + $dy}}]
  }}
  return [list [tcl::mathfunc::min {{*}}$xs] [tcl::mathfunc::min {{*}}$ys] \\
    [tcl::mathfunc::max {{*}}$xs] [tcl::mathfunc::max {{*}}$ys]]
}}

# PAD RING RAILS
# The pad ring's rails, which the straps reach through TopVia2, are not in the
# net's wiring. Each I/O cell's TopMetal1 band of vdd (vss) is added as special
# wiring of VDD (VSS), and the abutted bands form the rail. The rail's lower
# layers, which run in parallel inside the cells, are left out, so the drop
# found is an upper bound.
# The corner cell's LEF gives each band only as 2 um stubs at two edges, while
# its layout turns the band round the corner. The L joining the stubs is added
# so that the rail is continuous. The supply pads' TopMetal1 pin at the bond
# pad edge (y = 0 in the cell) is not part of the rail and is skipped.
# PDNSim would also read the supply pins of the I/O cells and bond pads and tie
# each cell's pin shapes together at 1 mOhm, shorting the rail's layers in
# every cell. Those pins are disconnected for the session, and the sources go
# on the supply pads' bands instead.
set topmetal [$tech findLayer TopMetal1]
set core [box_of [$block getCoreArea]]
set fed {{}}
foreach {{net_name master_name pin_name}} {{{rails}}} {{
  set net [$block findNet $net_name]
  if {{$net eq "NULL"}} {{
    puts "NONET $net_name"
    continue
  }}

  # Special wiring of the net
  set shapes {{}}
  set number 0
  foreach swire [$net getSWires] {{
    foreach wire [$swire getWires] {{
      incr number
      if {{![$wire isVia]}} {{
        lappend shapes [list [[$wire getTechLayer] getName] [box_of $wire] $number wire]
        continue
      }}
      lassign [$wire getViaXY] x y
      set via [$wire getBlockVia]
      if {{$via eq "NULL"}} {{
        set via [$wire getTechVia]
      }}
      foreach box [$via getBoxes] {{
        lappend shapes [list [[$box getTechLayer] getName] \\
          [list [expr {{$x + [$box xMin]}}] [expr {{$y + [$box yMin]}}] [expr {{$x + [$box xMax]}}] [expr {{$y + [$box yMax]}}]] \\
          $number via]
      }}
    }}
  }}

  # Band pieces
  set pieces {{}}
  set pin_nets {{}}
  foreach inst [$block getInsts] {{
    set master [$inst getMaster]
    if {{![string match PAD* [$master getType]] || [set mterm [$master findMTerm $pin_name]] eq "NULL"}} {{
      continue
    }}
    set bands {{}}
    foreach mpin [$mterm getMPins] {{
      foreach box [$mpin getGeometry] {{
        if {{[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal1" && [$box yMin] > 0}} {{
          lappend bands [box_of $box]
        }}
      }}
    }}
    # Corner cell
    if {{[llength $bands] == 2}} {{
      lassign [lsort -integer -index 0 $bands] top right
      lassign $top tx1 ty1 tx2 ty2
      lassign $right rx1 ry1 rx2 ry2
      set bands [list [list $tx1 $ry1 $rx2 $ry2] [list $tx1 $ry1 $tx2 $ty2]]
    }}
    foreach band $bands {{
      lappend pieces [list $inst [placed $inst $band]]
    }}
    set iterm [$inst findITerm $pin_name]
    dict set pin_nets $inst [expr {{[$iterm getNet] eq "NULL" ? "none" : [[$iterm getNet] getName]}}]
    if {{[$iterm getNet] eq $net}} {{
      $iterm disconnect
    }}
  }}

  # Bond pads
  foreach iterm [$net getITerms] {{
    if {{[[[$iterm getInst] getMaster] getType] eq "COVER"}} {{
      $iterm disconnect
    }}
  }}

  # Connected parts of the rail
  set count [llength $pieces]
  set neighbours [lrepeat $count {{}}]
  for {{set i 0}} {{$i < $count}} {{incr i}} {{
    for {{set j [expr {{$i + 1}}]}} {{$j < $count}} {{incr j}} {{
      if {{[abutting [lindex $pieces $i 1] [lindex $pieces $j 1]]}} {{
        lset neighbours $i end+1 $j
        lset neighbours $j end+1 $i
      }}
    }}
  }}
  set part [lrepeat $count -1]
  set parts 0
  for {{set i 0}} {{$i < $count}} {{incr i}} {{
    if {{[lindex $part $i] >= 0}} {{
      continue
    }}
    lset part $i $parts
    set queue [list $i]
    while {{[llength $queue]}} {{
      set queue [lassign $queue k]
      foreach j [lindex $neighbours $k] {{
        if {{[lindex $part $j] < 0}} {{
          lset part $j $parts
          lappend queue $j
        }}
      }}
    }}
    incr parts
  }}
  set cells {{}}
  foreach piece $pieces index $part {{
    dict set cells $index [lindex $piece 0] 1
  }}

  # Straps on each part
  # A strap lands on the band with its own TopMetal1 or through TopVia2, and
  # it counts as joined when a shape other than its landing touches it on its
  # layer. Only the two top metals outside the core are searched.
  set outer {{}}
  foreach shape $shapes {{
    lassign $shape layer box
    if {{$layer in {{TopMetal1 TopMetal2}} && [overlap $box $core] ne $box}} {{
      lappend outer $shape
    }}
  }}
  set landings {{}}
  foreach shape $outer {{
    lassign $shape layer box number
    if {{$layer ne "TopMetal1"}} {{
      continue
    }}
    foreach piece $pieces index $part {{
      if {{[overlap $box [lindex $piece 1]] ne ""}} {{
        dict set landings $number $index
      }}
    }}
  }}
  set straps {{}}
  set joined {{}}
  set reaching {{}}
  dict for {{landing index}} $landings {{
    dict set straps $index $landing 1
    set bodies {{}}
    foreach shape $outer {{
      lassign $shape layer box number kind
      if {{$number == $landing}} {{
        if {{$kind eq "wire"}} {{
          lappend bodies $shape
        }}
        foreach other $outer {{
          if {{[lindex $other 3] eq "wire" && [lindex $other 0] eq $layer && [overlap [lindex $other 1] $box] ne ""}} {{
            lappend bodies $other
          }}
        }}
      }}
    }}
    foreach body $bodies {{
      lassign $body layer box number
      foreach other $outer {{
        lassign $other other_layer other_box other_number
        if {{$other_layer eq $layer && $other_number != $number && ![dict exists $landings $other_number]
            && [abutting $box $other_box]}} {{
          dict set joined $index $landing 1
          dict set reaching $landing 1
          break
        }}
      }}
    }}
  }}

  puts "RAIL $net_name $count $parts [dict size $landings] [dict size $reaching]"

  set rail [odb::dbSWire_create $net ROUTED]
  foreach piece $pieces {{
    odb::dbSBox_create $rail $topmetal {{*}}[lindex $piece 1] STRIPE
  }}

  # Supply pads
  set sources {{}}
  foreach inst [$block getInsts] {{
    if {{[[$inst getMaster] getName] ne $master_name}} {{
      continue
    }}
    set index -1
    foreach piece $pieces position $part {{
      if {{[lindex $piece 0] eq $inst}} {{
        lappend sources [lindex $piece 1]
        set index $position
      }}
    }}
    set counts [lmap table [list $cells $straps $joined] {{
      expr {{[dict exists $table $index] ? [dict size [dict get $table $index]] : 0}}
    }}]
    puts "PAD $net_name [$inst getName] [dict get $pin_nets $inst] [join $counts]"
  }}
  puts "SOURCES $net_name [llength $sources]"
  dict set fed $net_name [llength $sources]
  if {{![llength $sources]}} {{
    continue
  }}

  # A net is fed over its pins, so the grid's own pins become plain wires and a
  # single new pin holds the source shapes.
  set kept {{}}
  foreach shape $shapes {{
    dict set kept "[lindex $shape 0] [lindex $shape 1]" 1
  }}
  set swire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {{
    foreach bpin [$bterm getBPins] {{
      foreach box [$bpin getBoxes] {{
        set layer [$box getTechLayer]
        if {{![dict exists $kept "[$layer getName] [box_of $box]"]}} {{
          odb::dbSBox_create $swire $layer {{*}}[box_of $box] STRIPE
        }}
      }}
    }}
    odb::dbBTerm_destroy $bterm
  }}
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  foreach box $sources {{
    odb::dbBox_create $bpin $topmetal {{*}}$box
  }}
  $bpin setPlacementStatus FIRM
}}

# CONNECTIVITY
# A rail that no strap joins leaves the net in two pieces, which PDNSim reports
# as unconnected shapes before it stops with an error. The error is caught so
# that the other net is still analysed.
foreach {{net_name sources}} $fed {{
  if {{$sources && [catch {{check_power_grid -net $net_name}}]}} {{
    puts "UNJOINED $net_name"
    dict set fed $net_name 0
  }}
}}

# INSTANCE POWER
set instances {{}}
foreach inst [$block getInsts] {{
  dict set instances [string map {{\\\\ ""}} [$inst getName]] $inst
}}
set scene [sta::cmd_scene]
set_pdnsim_net_voltage -net VDD -voltage {supply}
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Every analysis builds its grid afresh. -allow_reuse was left out, because
# it reuses the previous solution and ignores the new instance power.
foreach {{case path}} {{{cases}}} {{
  foreach inst [$block getInsts] {{
    psm::set_inst_power $inst $scene 0.0
  }}
  set listed {{}}
  set unknown {{}}
  set channel [open $path]
  while {{[gets $channel line] >= 0}} {{
    lassign [split $line \\t] name watts
    if {{[dict exists $instances $name]}} {{
      set inst [dict get $instances $name]
      psm::set_inst_power $inst $scene $watts
      dict set listed $inst 1
    }} else {{
      lappend unknown $name
    }}
  }}
  close $channel
  set unlisted {{}}
  foreach inst [$block getInsts] {{
    if {{[string match CORE* [[$inst getMaster] getType]] && ![dict exists $listed $inst]}} {{
      lappend unlisted [$inst getName]
    }}
  }}
  puts "MATCHED $case [dict size $listed] [llength $unknown] [llength $unlisted]"
  puts "UNKNOWN $case [lrange $unknown 0 2]"
  puts "UNLISTED $case [lrange $unlisted 0 2]"
  if {{![dict size $listed] || [llength $unknown] || [llength $unlisted]}} {{
    continue
  }}
  foreach net {{VDD VSS}} {{
    if {{![dict exists $fed $net] || ![dict get $fed $net]}} {{
      continue
    }}
    puts "CASE $case $net"
    analyze_power_grid -net $net -source_type FULL
  }}
}}
puts "DONE"
"""


def analyze(odb, cases, work, timeout):
    resistances = kit_resistances(make_variable("TECH_LEF"))
    missing = [layer for layer in ("Metal1", "Via1", "TopMetal1", "TopVia2", "TopMetal2") if layer not in resistances]
    if missing:
        fail(f"no resistance for {', '.join(missing)} in the technology LEF")
    rails = " ".join(f"{net} {master} {pin}" for net, (master, pin) in RAILS.items())
    script = os.path.join(work, "workload_ir.tcl")
    with open(script, "w") as out:
        out.write(IR_TCL.format(odb=os.path.abspath(odb),
                                resistances=" ".join(f"{layer} {ohms}" for layer, ohms in resistances.items()),
                                rails=rails, supply=SUPPLY_V,
                                cases=" ".join(f"{case} {path}" for case, path in cases)))
    log = os.path.join(work, "workload_ir.log")
    with open(log, "w") as out:
        try:
            status = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", str(THREADS), "-exit", script],
                                    cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"openroad ran over {timeout} s, see {log}")
    text = open(log).read()
    # PSM-0069 is caught in the script and reported as an unjoined rail.
    errors = [line for line in text.splitlines()
              if ("[ERROR" in line or line.startswith("Error")) and "PSM-0069" not in line]
    if status or errors or not re.search(r"^DONE$", text, re.M):
        fail(f"openroad stopped (status {status}){': ' + errors[0] if errors else ''}, see {log}")
    return text, log


def parse(text):
    pads = []
    rails = {}
    sources = {}
    unjoined = set()
    matches = {}
    results = {}
    warnings = {}
    current = None
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "NONET":
            fail(f"no net {fields[1]} in the database")
        elif fields[0] == "RAIL":
            rails[fields[1]] = [int(value) for value in fields[2:6]]
        elif fields[0] == "PAD":
            pads.append(fields[1:4] + [int(value) for value in fields[4:7]])
        elif fields[0] == "SOURCES":
            sources[fields[1]] = int(fields[2])
        elif fields[0] == "UNJOINED":
            unjoined.add(fields[1])
        elif fields[0] == "MATCHED":
            matches[fields[1]] = [int(value) for value in fields[2:5]]
        elif fields[0] in ("UNKNOWN", "UNLISTED"):
            matches.setdefault(fields[0] + fields[1], " ".join(fields[2:]))
        elif fields[0] == "CASE":
            current = (fields[1], fields[2])
            results[current] = {}
        elif current and line.startswith("Total power"):
            results[current]["power"] = float(line.split(":")[1].split()[0])
        elif current and line.startswith("Worstcase IR drop"):
            results[current]["drop"] = float(line.split(":")[1].split()[0])
        elif "[WARNING PSM" in line:
            code = line.split("]")[0].split()[-1]
            warnings.setdefault(code, []).append(line.strip())
    return pads, rails, sources, unjoined, matches, results, warnings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default=os.path.join(ROOT, "build", "wigeon", "6_final.odb"))
    parser.add_argument("--power", nargs="+", required=True, metavar="WORKLOAD=PATH",
                        help="instance power table of each workload (fullload, partial, idle)")
    parser.add_argument("--scale", type=float, default=1.25, help="full-load factor that the limit applies to")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="worst drop limit, %% of the supply")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the openroad run")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "pv", "ir"))
    args = parser.parse_args()

    tables = {}
    for item in args.power:
        workload, _, path = item.partition("=")
        if workload not in WORKLOADS or not path:
            fail(f"--power {item}: give fullload=PATH, partial=PATH and idle=PATH")
        tables[workload] = path
    absent = [workload for workload in WORKLOADS if workload not in tables]
    if absent:
        fail(f"no power table for {', '.join(absent)}")
    if not os.path.isfile(args.odb):
        fail(f"{args.odb} not found")
    os.makedirs(args.work, exist_ok=True)

    # CASES
    powers = {workload: read_table(tables[workload]) for workload in WORKLOADS}
    scaled = f"fullload_x{args.scale:g}"
    LABELS[scaled] = f"full load x{args.scale:g}"
    cases = []
    totals = {}
    for case, workload, scale in [(workload, workload, 1.0) for workload in WORKLOADS] + [(scaled, "fullload", args.scale)]:
        path = os.path.join(args.work, f"power_{case}.txt")
        write_case(path, powers[workload], scale)
        cases.append((case, path))
        totals[case] = scale * sum(powers[workload].values())

    text, log = analyze(args.odb, cases, os.path.abspath(args.work), args.timeout)
    pads, rails, sources, unjoined, matches, results, warnings = parse(text)

    # SOURCES
    misses = []
    print(f"static IR drop at slow_1p08V_125C ({SUPPLY_V:g} V), {os.path.basename(args.odb)}, kit resistances")
    for net, (pieces, parts, straps, joined) in rails.items():
        print(f"{net} pad ring rail: {pieces} TopMetal1 pieces in {parts} part{'s' if parts > 1 else ''}, "
              f"{joined} of {straps} straps joined to the grid")
    print(f"{'pad':18s} {'rail':4s} {'pin net':36s} its part of the rail")
    for net, name, pin_net, cells, straps, joined in pads:
        if not cells:
            connection = "no TopMetal1 band"
            misses.append(f"{name}: its {net} pin has no TopMetal1 band, so the pad is not on the rail")
        elif not straps:
            connection = f"{cells} cells, no strap"
            misses.append(f"{name}: no {net} strap lands on its part of the rail ({cells} cells), so the pad feeds nothing")
        else:
            connection = f"{cells} cells, {straps} straps, {joined} joined to the grid"
            if not joined:
                misses.append(f"{name}: none of the {straps} {net} straps on its part of the rail ({cells} cells) "
                              f"reaches the grid, so the pad feeds nothing")
        if pin_net != net:
            misses.append(f"{name}: supply pin on {pin_net}, not {net}")
        print(f"{name:18s} {net:4s} {pin_net:36s} {connection}")
    for net in RAILS:
        count = sum(1 for pad in pads if pad[0] == net)
        if count != PADS_PER_RAIL:
            misses.append(f"{net}: {count} supply pads found, {PADS_PER_RAIL} expected")
        if not sources.get(net):
            misses.append(f"{net}: no source shape")
        if net in unjoined:
            misses.append(f"{net}: PDNSim reports unconnected shapes or instances, so the rail is not joined to the grid, "
                          f"see {log}")

    # INSTANCES
    # A case whose table does not fit the database is not analysed.
    unfit = set()
    for case, _ in cases:
        if case not in matches:
            fail(f"no instance count for {case}, see {log}")
        matched, unknown, unlisted = matches[case]
        if matched == 0:
            misses.append(f"{case}: no table row matches an instance of the database")
        if unknown:
            misses.append(f"{case}: {unknown} table rows name no instance (e.g. {matches['UNKNOWN' + case]})")
        if unlisted:
            misses.append(f"{case}: {unlisted} standard cells have no table row (e.g. {matches['UNLISTED' + case]})")
        if matched == 0 or unknown or unlisted:
            unfit.add(case)
    print("instances with power: " + ", ".join(f"{LABELS[case]} {matches[case][0]}" for case, _ in cases))

    # DROP
    table = [f"{'workload':16s} {'rail':4s} {'power mW':>9s} {'worst drop mV':>14s} {'drop %':>7s}"]
    worst_pct = {}
    for case, _ in cases:
        for net in RAILS:
            result = results.get((case, net), {})
            if "power" not in result or "drop" not in result:
                if case not in unfit and sources.get(net) and net not in unjoined:
                    misses.append(f"{case} {net}: no IR report, see {log}")
                continue
            power, drop = result["power"], result["drop"]
            # The report gives three figures.
            if abs(power - totals[case]) > 0.01 * totals[case]:
                misses.append(f"{case} {net}: the grid carries {power * 1e3:.3f} mW, the table {totals[case] * 1e3:.3f} mW")
            percent = 100 * drop / SUPPLY_V
            worst_pct[(case, net)] = percent
            table.append(f"{LABELS[case]:16s} {net:4s} {totals[case] * 1e3:9.3f} {drop * 1e3:14.3f} {percent:7.3f}")
    print("\n".join(table))
    with open(os.path.join(args.work, "summary.txt"), "w") as out:
        out.write("\n".join(table) + "\n")
    for code, lines in warnings.items():
        more = f" and {len(lines) - 1} more" if len(lines) > 1 else ""
        misses.append(f"openroad: {lines[0]}{more}")

    # LIMIT
    # The grid is linear, so the scaled case must show the scaled drop. A
    # current that the tables do not hold would break the ratio. The report's
    # three figures leave about 1% of rounding, so 2% is allowed.
    for net in RAILS:
        percent = worst_pct.get((scaled, net))
        if percent is None:
            continue
        full = worst_pct.get(("fullload", net))
        if full and abs(percent / full - args.scale) > 0.02 * args.scale:
            misses.append(f"{net}: the drop grew {percent / full:.3f} times for {args.scale:g} times the power")
        verdict = "met" if percent <= args.limit_pct else "missed"
        print(f"{LABELS[scaled]} {net}: worst drop {percent:.3f}% of {SUPPLY_V:g} V, limit {args.limit_pct:g}%, {verdict}")
        if percent > args.limit_pct:
            misses.append(f"{net} at {LABELS[scaled]}: worst drop {percent:.3f}%, over {args.limit_pct:g}%")
    for miss in misses:
        print(f"FAIL {miss}")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
