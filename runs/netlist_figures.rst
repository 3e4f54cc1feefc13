Latency and throughput on the final netlist
===========================================

The sign-off command's gate-level check (``gatesim``) runs the bench on the
final netlist of the layout, flattened with the kit's cell models, from four
power-up states (all ones and three random seeds). Its ``workload`` and
``latency_f89`` runs print the same ``FIGURE`` lines as the RTL runs of the
``bench`` check. ``flow/netlist_figures.py`` reads both from the sign-off folder of a whole
run (``build/signoff/shendi_bef``) and fails if any figure differs. The table
is that of the release run of commit ``a6819eb`` (release 1.1). Every figure
is equal on the RTL and on the netlist, at every power-up state: the netlist
is simulated cycle by cycle without delays, and the bench counts clock
cycles, so the figures follow the logic alone.

.. include:: netlist_figures_table.rst

The RTL figures of the release run are in ``runs/signoff.csv``. TX latency
meets the specification's 27 cycles at F = 64 (24) and F = 89 (25), and the
sustained 9.985 cycles a block meets the goal of 10.0, with a payload rate of
1.469 Gb/s.
