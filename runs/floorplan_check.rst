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

The clock gate item now wants the RTL's ``clock_gate`` wrappers (``u_icg``) on ``test_mode`` and the gates that
synthesis infers on ``scan_en`` (commit 3135a60 moved them). On the placed slice of run S14 it reads ``pass
clock gate test 57 gates, 40 inferred, 0 on the wrong test enable``, and on the top of run T8 ``49 gates, 49
inferred, 0 on the wrong test enable``. On the placed slice of run S11, whose inferred gates are still on
``test_mode``, it fails::

    check: FAIL clock gate test        57 gates, 40 inferred, 40 on the wrong test enable _58158_ _58159_ _58160_
