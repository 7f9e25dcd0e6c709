R08: the fixes of R07, and two markers at the fit words
=======================================================

Flow scripts as committed in 29b52df, ``make gds THREADS=8`` from an empty build folder in a
second checkout, then ``signoff run signoff/jiangxi_cal.toml -j 4``. The run carries every fix
listed in R07: wider pin windows at the references, synchronizer pairs chained whole, clock pins
inside the die, smaller leaf clusters, repair margins on the global routes (30% slew, 15 ps setup,
20 ps hold) and a 1 um grid halo at the references.

On the global routes, repair took setup from -33.1 ps to +15.1 ps, and hold repair then put in
5,749 buffers (58,563 cells), which left setup at -11.9 ps on the flow's estimate. Detailed
routing went from 12,379 markers to 14 in four iterations and to 2 by the sixth, where it stayed:

::

   violation type: Metal Spacing
   	srcs: inst:u_estimate.u_unwrap.u_fit2.u_macro net:u_estimate.u_unwrap.read_data1\[0\]
   	bbox = (273.7920, 72.3360) - (273.8160, 72.3840) on Layer M4

The three fit-word macros were stacked edge to edge. Each word's ``rd_out[0]`` lies 48 nm above
its lower edge, so the M4 wire leaving it runs 48 nm from the obstruction of the word below, where
M4 asks 72 nm next to wide metal. The top word has nothing above it, which is why two of the three
words fail. The fit words now stand 0.54 um apart.

.. list-table::
   :header-rows: 1

   * - Check
     - R07
     - R08
   * - routing markers
     - 184 (references)
     - 2 (fit words)
   * - setup at SS, worst
     - -7.5 ps
     - met
   * - hold at FF, worst
     - -5.5 ps
     - met
   * - slews over 320 ps at SS
     - 13 pins, worst 420 ps
     - 2 pins, 356 ps (``place5785`` and ``place5786``, on the register window's write data)
   * - clock-pin slew at TT
     - 66 ps
     - met (at most 60)
   * - static drop on VDD
     - 3.45%
     - met (at most 3%)
   * - crossings
     - failed
     - met
   * - wire length, vias
     - 323 mm, 516,037
     - 327 mm, 542,655

Everything else passed as in R07 (DRC in the sampled windows, LVS by tracing, gatesim, bench,
coverage, equivalence). The lock check found no reference to compare against in the second
checkout and is not counted from this run. The two slews stay open for the ECO stage.
