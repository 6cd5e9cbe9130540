Floorplan check on a wrong input
================================

``scripts/check_floorplan.tcl`` was run once on a spoiled copy outside the repository, to show that it fails. The
copy of the placed slice had its first parameter memory turned to R0, and the flow's settings were given as
``ROUTING_LAYERS=M2-M6`` and ``UTILIZATION=50``. The script exited with an error and these lines::

    check: FAIL routing layers         flow routes to M6, limit M5
    check: FAIL utilization setting    flow sizes for 50%, target 54.0%
    check: FAIL memory keep-out        705 cells within 1.0 um ...
    check: FAIL parameter column       2 west, MY {u_bucket_pipe.g_param_bank\[0\].u_param_bank.u_macro R0 at 17.8}
    check: 4 failed

The turned memory also moved over placed cells, which the keep-out check caught. On the real placed slice (run S3)
all 19 checks pass.

An earlier ``ci-flow`` on an interim netlist failed its supply check on 53 cells that timing repair had added without
supply connections, and the stages that add cells now end with ``global_connect``.
