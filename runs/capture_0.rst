capture_0: the capture mode on release 1.5's layouts
=====================================================

The runs ``capture_LEVEL`` time the new mode ``capture`` on the seven final
layouts of release 1.5, before any other change of release 1.6. Each is
``signoff run signoff/LEVEL.toml --only
timing,crossings,sdc,constrained,exceptions,clocks,electrical`` with
``constraints/capture.sdc`` and the configurations of commit 46b8808, in a
checkout whose build folder was the release 1.5 build. The layouts are byte
for byte release 1.5's, so no layout was changed for capture and design
review DT4 did not come into play.

Every check that ran passed on every level, in all three modes and at all
three corners. The verdict is SIGNOFF PARTIAL because ``--only`` leaves the
other groups out. Slack of the capture mode in ns:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, ss / tt / ff
     - Hold, ss / tt / ff
     - Recovery, ss
     - Removal, ss
   * - ``gimlet_vd``
     - +2.337 / +8.070 / +10.208
     - +0.524 / +0.245 / +0.133
     - +5.376
     - +19.64
   * - ``gimlet_vd_84``
     - +1.700 / +6.938 / +8.987
     - +0.494 / +0.244 / +0.120
     - +6.362
     - +19.63
   * - ``gimlet_vd_c``
     - +2.089 / +7.687 / +9.899
     - +0.509 / +0.192 / +0.094
     - +5.771
     - +19.43
   * - ``gimlet_vd_m``
     - +2.381 / +7.919 / +10.085
     - +0.526 / +0.230 / +0.124
     - +5.965
     - +20.06
   * - ``gimlet_vd_eco1``
     - +2.337 / +8.070 / +10.208
     - +0.524 / +0.244 / +0.133
     - +5.375
     - +19.64
   * - ``gimlet_vd_84_eco1``
     - +1.700 / +6.938 / +8.987
     - +0.493 / +0.242 / +0.119
     - +6.361
     - +19.63
   * - ``gimlet_vd_c_eco1``
     - +2.089 / +7.687 / +9.899
     - +0.509 / +0.192 / +0.094
     - +5.770
     - +19.43

The worst setup of every level is a clk_sys to clk_det crossing into
``u_neighbor_aligner`` from ``u_stream_receiver.g_tag[*].segment_reg``,
which ``DET_PERIOD`` bounds as in ``func`` (design review DT3). The worst
recovery comes from ``rst_det_n``: its release has 25 ns of input budget,
and about 9.5 ns of reset buffering follow it at ss through the bypass that
``scan_mode`` selects. The worst hold lies on functional or scan data paths
inside one domain.

A first version of the constraints set the crossing bounds between whole
instances of each domain. The two neighbor SRAMs have ``clk0`` on clk_sys
and ``clk1`` on clk_det, so that version dropped the hold check of their
read data inside clk_det. The committed constraints start the bounds at the
register clock pins that each clock reaches. The ports that reach registers
of the other domain (``rst_det_n`` into the stream's reset synchronizer,
``scan_in`` into chains that start on clk_sys and the chains that end on
clk_sys into ``scan_out``) are timed against the tester's edges, which both
clocks share.

Adding the mode changes recorded figures: on ``gimlet_vd`` the timed
endpoints rise from 23,165 to 35,685, the exceptions from 12 to 18 and the
excepted endpoints from 436 to 852, so ``runs/signoff.csv`` needs a run of
``make signoff SIGNOFF_FLAGS=--record`` before the record check can pass.
That run has not been made.

``make check-scan-enable`` on the ss parasitics of these runs gives the
latest arrival from the ``scan_en`` port at any scan enable pin, against
the 55 ns between a change of ``scan_en`` at 5 ns of a vector and the next
rising clock edge at 20 ns of the vector after:

.. list-table::
   :header-rows: 1

   * - Level
     - Delay (ns)
     - SCE pins reached
   * - ``gimlet_vd``, ``gimlet_vd_eco1``
     - 10.325
     - 5,086
   * - ``gimlet_vd_84``, ``gimlet_vd_84_eco1``
     - 6.015
     - 5,086
   * - ``gimlet_vd_c``, ``gimlet_vd_c_eco1``
     - 10.636
     - 5,086
   * - ``gimlet_vd_m``
     - 5.887
     - 4,946

The 16 SRAM port clock gates (12 on ``gimlet_vd_m``) tie their test enable
low so that shift never clocks an SRAM, and are counted apart. The
``scan_en`` net is a chain of about 19 repair buffers rather than a tree,
which is why two levels are near 10 ns.

Whole sign-off with the capture mode
------------------------------------

At commit ee78b0b, in the working build whose layouts are release 1.5's,
the whole sign-off ran on ``gimlet_vd`` (``full16_gimlet_vd``) and
``gimlet_vd_m`` (``full16_gimlet_vd_m``). Every check passed but
``record``, which fails only on the figures that the new mode changes::

    FAIL  record       13 of 16 items passed, 0 s
            fail excepted_endpoints: 852, recorded as 436 (within 0.02)
            fail exceptions: 18, recorded as 12 (within 0.02)
            fail timed_endpoints: 35685, recorded as 23165 (within 463)
    SIGNOFF FAIL gimlet_vd (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``gimlet_vd_m`` reads the same, with 34,549 timed endpoints against 22,409
recorded. The recording run of the release writes the new figures.
