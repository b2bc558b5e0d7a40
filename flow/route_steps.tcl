# detailed route in steps
# The router keeps every worker of a checkerboard group, with its checker's copy of all shapes in its tile and a
# fixed 2 um halo, until the whole group is written back. In its first two passes every tile is set up, so at its
# own tile of 7 GCells (4 um) one group's halos cover the die once more and the route took 47 GB at 12 threads. The
# passes that rip up every net run here on tiles of ROUTE_FIRST_CLIP GCells, which shrinks that copy. The other
# passes repeat the router's own schedule, without the growth of their tiles after a congested pass, which the
# stepped route cannot see.
proc route_pass_list { first_clip first_mode } {
  set third [expr { $first_clip / 3 }]
  set passes [list \
    [list $first_clip 0 3 8 0 8 0.95 $first_mode 1] \
    [list $first_clip -$third 3 8 8 8 0.95 $first_mode 1] \
    [list $first_clip -[expr { 2 * $third }] 3 8 8 8 0.95 $first_mode 1]]

  foreach offset {0 -1 -2 -3 -4 -5 -6} {
    lappend passes [list 7 $offset 8 8 32 16 0.95 0 0]
  }
  foreach offset {0 -1 -2 -3 -4} {
    lappend passes [list 7 $offset 8 16 32 24 0.95 0 0]
  }
  lappend passes {7 -5 8 16 32 32 0.95 0 0} {7 -6 8 16 32 32 0.95 0 0} {7 -3 8 8 32 32 0.95 1 0}
  lappend passes {7 0 8 32 32 32 0.95 0 0} {7 -1 8 32 32 32 0.95 0 0}
  foreach offset {-2 -3 -4} {
    lappend passes [list 7 $offset 8 32 32 80 0.95 0 0]
  }
  lappend passes {7 -5 8 8 32 80 0.95 2 0} {7 -6 8 32 32 80 0.95 0 0} {5 -2 8 8 32 80 0.95 1 0}
  foreach offset {0 -1 -2 -3} {
    lappend passes [list 7 $offset 8 64 64 80 0.95 0 0]
  }
  lappend passes {7 -4 8 8 32 400 0.95 2 0} {7 -5 8 64 64 400 0.95 0 0} {7 -6 8 64 64 400 0.95 0 0}
  lappend passes {3 -1 8 8 32 400 0.95 1 0}
  foreach offset {0 -1 -2} {
    lappend passes [list 7 $offset 8 128 128 400 0.95 0 0]
  }
  lappend passes {7 -3 8 8 32 400 0.95 2 0} {7 -4 8 128 128 400 0.95 0 0} {7 -5 8 128 128 400 0.95 0 0}
  lappend passes {7 -6 8 128 128 800 0.99 0 0} {3 -2 8 8 32 800 0.99 1 0}
  lappend passes {7 0 16 128 128 800 0.99 0 0} {7 -1 16 128 128 800 0.99 0 0} {7 -2 16 8 32 800 0.99 2 0}
  foreach offset {-3 -4 -5 -6} {
    lappend passes [list 7 $offset 16 128 128 800 0.99 0 0]
  }
  lappend passes {3 0 8 8 32 800 0.99 1 0} {7 0 32 256 256 800 0.999 0 0} {7 -1 32 8 32 800 0.999 2 0}
  foreach offset {-2 -3 -4 -5 -6} {
    lappend passes [list 7 $offset 32 256 256 800 0.999 0 0]
  }
  lappend passes {3 -1 8 8 32 800 0.999 1 0} {7 0 64 8 32 800 0.999 2 0}
  foreach offset {-1 -2 -3 -4 -5 -6} {
    lappend passes [list 7 $offset 64 512 512 800 0.999 0 0]
  }
  return $passes
}

# Each pass's fields follow the router's own: tile size in GCells, offset, maze iterations, the costs of a
# violation, a marker and a fixed shape, the marker decay, the rip-up mode (0 violations only, 1 every net, 2 near
# violations, 3 incremental) and whether the guides are followed. The route stops at the first pass that leaves no
# violation or at the pass limit.
proc route_in_steps { drc_report first_mode } {
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1 -single_step_dr
  set done 0
  foreach pass [route_pass_list $::env(ROUTE_FIRST_CLIP) $first_mode] {
    drt::step_dr {*}$pass
    incr done
    if { [drt::detailed_route_num_drvs] == 0 || $done >= $::env(DETAILED_ROUTE_END_ITERATION) } {
      break
    }
  }
  drt::step_end
  puts "route: $done passes, [drt::detailed_route_num_drvs] violations left"
}
