Release 1.0.1
=============

``release_1.0.1`` is the release run of Gimlet-VD on commit bc2fbea, the
release commit of 1.0.1. Release 1.0.1 changes the specification, the
interface, the reference model and the bench, not the design (design review
R2.10, ``runs/no_neighbor.rst``), so it is named 1.0.1. A fresh clone of that
commit, beside the locked specification and with an empty build folder, ran
``make signoff`` (run ``signoff_6``, ``runs/signoff_6.rst``: SIGNOFF PASS,
30 checks passed, every own check passing, 30.3 minutes) and then
``signoff run signoff/gimlet_vd.toml --release --out build/signoff/release``
on the same build. Both passed.

The release run judged the build against the release bars, in which nothing
may be pending and only the bench's own runs count (the project has no extra
bench). It took 21.5 minutes and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1281 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_throughput_mbps=152.01 synth_cells=24923 die_area_um2=4.6662e+06 core_area_um2=4.5627e+06
             cell_area_um2=3.7353e+05 wire_length_um=1.9737e+06 power_mw=115.21 period_ns=13.157
             setup_slack_ns=0.68773 hold_slack_ns=0.1235 timed_endpoints=23021 exceptions=12
             excepted_endpoints=436 max_delays_ns=13.157
    SIGNOFF PASS gimlet_vd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report is marked as a release run and leaves no check unrun.
``signoff/pending`` does not exist. Frozen, rebuilt, levels and faults do not
apply: the configuration freezes nothing, lists no rebuilt view, holds no
hardened block and plants no project fault.

The figures equal those of release 1.0 (``release_1.0``); none of
``runs/signoff.csv`` moved, so it was not recorded again. The relation that
the specification now states (Segments): after a reset of clk_sys, the first
step that runs without neighbor data is the step in the cycle in which
clk_det sees the link drop (the cycle that ends at the third clk_det edge
after ``rst_sys_n`` falls), or the first step after it when that cycle is a
gap; its pair, that of the first sample taken from the port at the second
clk_det edge after ``rst_sys_n`` falls or later, is the first with
``decision_no_neighbor`` set.

``.ci/run`` on a fresh clone of the same commit, with an empty home folder
and a stripped environment, passed ``make ci`` in 4.9 minutes.
