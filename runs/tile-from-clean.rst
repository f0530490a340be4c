Tile: placement from a clean build folder (T4)
==============================================

T4 repeats T2's flow from an empty build folder, as continuous integration runs it, after two
flow changes: a ``global_connect`` after detailed placement, and the floorplan check's new test of
macros and supply pins. Before the change the check failed on T2's database:

::

  FAIL supplies: 4430 supply pins on no net, first place2817/VDD

The repair buffers that placement adds were on no supply net, since the grid's connections are
made before placement. T4 gives the same netlist and placement figures as T2, meets every
floorplan and scan target of the check, and passes ``signoff run --early`` (lock, placement,
exceptions, constrained, sdc). Synthesis to detailed placement took 7.5 minutes on 8 threads.
