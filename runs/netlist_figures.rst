Latency and throughput on the final netlist
===========================================

The sign-off command's gate-level check (``gatesim``) runs the bench on the
final netlist of the layout, flattened with the kit's cell models, from four
power-up states (all ones and three random seeds). Its ``workload`` and
``latency_f89`` runs print the same ``FIGURE`` lines as the RTL runs of the
``bench`` check. ``flow/netlist_figures.py`` reads both from the sign-off folder of a whole
run (``build/signoff/shendi_bef``) and fails if any figure differs. The table
is that of the release run of commit ``7bfc140`` (release 1.0); the whole run
of commit ``41ecde0``, on the same layout, gave the same table. Every figure is
equal on the RTL and on the netlist, at every power-up state: the netlist is
simulated cycle by cycle without delays, and the bench counts clock cycles, so
the figures follow the logic alone.

.. include:: netlist_figures_table.rst

The RTL figures of the release run are in ``runs/signoff.csv``. TX latency
meets the specification's 27 cycles at F = 64 (24) and F = 89 (25); the
sustained 10.933 cycles a block misses the goal of 10.0, and the payload
rate of 1.344 Gb/s with it.
