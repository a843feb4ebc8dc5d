=======================================================
BIST_EN's arrival bound and the self-test's four states
=======================================================

Two of the project's own checks held less than their rules: ``make
bist-paths`` bounded ``BIST_EN``'s arrival to two periods, and the
four-state run left ``mbist_done`` and ``mbist_fail`` unconnected. Both were
tightened without a change to the RTL, constraints, flow or layout, and
both pass on the release 5.0 layouts.

Build
=====

The layouts were rebuilt from the committed files at bd988f8 (the flow's
inputs are those of the record commit 8e78864) into an empty ``build/``,
with ``make backend-ste_partition`` and then ``make backend-ste_top``. Both
levels' GDS, DEF, netlist and three SPEF files have the SHA-256 of
``handoff/manifest.txt``, so these are the layouts of record. A first
attempt built both levels in one make command, which times the top against
the partition's views from placement (the README warns of this); its top
GDS differed, and it was thrown away.

BIST_EN
=======

``BIST_EN`` rises at edge 1 of the self-test's sequence and the first
operation comes at edge 3, so the macros must take the change at edge 2,
the idle edge that the datasheet asks for after a change of
``A_BIST_EN``. That leaves one period, less the pin's setup, which no
Liberty view gives. ``scripts/bist_paths.tcl`` now bounds the arrival to
the ``core_clk`` period of the ``func`` constraints less 1.1 ns: the
largest setup of any input of the five macro kinds at the slow corner
(0.853 ns, ``A_MEN``; 0.447 ns at the fast corner) and the 0.25 ns setup
uncertainty, rounded up. The macros' own clock latency is not subtracted.
The controller's assertion ``bist_enable_idle`` and the bench's SRAM models
already read the rule as one idle cycle, so no other check counted two.

``make bist-paths`` on the layouts of record, latest arrival at any
``BIST_EN`` pin against 6.900 ns::

  bist paths: ste_partition slow: PASS: latest BIST_EN arrival 3.195 ns, bound 6.900 ns
  bist paths: ste_partition fast: PASS: latest BIST_EN arrival 1.262 ns, bound 6.900 ns
  bist paths: ste_top slow: PASS: latest BIST_EN arrival 5.076 ns, bound 6.900 ns
  bist paths: ste_top fast: PASS: latest BIST_EN arrival 1.919 ns, bound 6.900 ns

The latest is the top's track store A (``u_track_store.u_store_a``), 1.82 ns
inside the bound. The paths into the BIST pins are unchanged: +3.48 ns
setup and +0.19 ns hold in the partition, +2.54 / +0.17 ns at the top.

``make bist-paths-rejects`` keeps its bound of 0.5 ns that the partition
cannot meet, and adds a net delay of 6.0 ns assigned to one ``BIST_EN``
net (``rebuffer5150/X`` to ``u_kernel_strip.u_macro/A_BIST_EN``), which
puts that pin's arrival at 9.023 ns, between one and two periods. The
target requires that a bound of two periods passes it and that the check
fails it::

  bist paths: ste_partition slow: FAIL: BIST_EN arrives at 3.195 ns, later than 0.500 ns
  bist paths: ste_partition slow: PASS: latest BIST_EN arrival 9.023 ns, bound 16.000 ns
  bist paths: ste_partition slow: FAIL: BIST_EN arrives at 9.023 ns, later than 6.900 ns

The first try of that target failed because the timer has no
``set_annotated_delay``; the script uses ``set_assigned_delay -net``.

Four-state run
==============

``tests/four_state_tb.sv`` now connects ``mbist_done`` and ``mbist_fail``
and checks both for X or Z on every ``core_clk`` cycle from the second edge
after ``rst_n`` rises, as the other core outputs. ``make four-state`` on the
RTL, both synthesized netlists and the final netlists of the layouts of
record (``CHECK_PARTITION_NETLIST`` and ``CHECK_TOP_NETLIST`` set as ``make
signoff`` sets them), and again with the default placed netlists::

  run         core/iq cycles  requests/records/status  time s  result
  rtl              4994/3994                    8/5/1     3.2  pass
  1_synth          4994/3994                    8/5/1     2.0  pass
  final            4994/3994                    8/5/1     2.4  pass
  5_place          4994/3994                    8/5/1     2.0  pass

The new bad input ``tests/cases/mbist_done_without_reset.txt`` leaves the
reset off the top's ``mbist_done`` flop (its case spans two source lines,
so the case reader now takes ``\n`` as a line break). ``make
four-state-rejects`` sees it fail::

  rtl: mbist_done is X at core_clk cycle 7 (56.000 ns)
  rtl: 1 unknown outputs
  rtl              4994/3994                    8/5/1     3.3  FAIL

The same case with the testbench of bd988f8 passed (``rtl ... 8/5/1 3.0
pass``), so the check as it stood let it through. The frame's status record
came at cycle 3,050 in every run, as before.

Test command
============

From a fresh clone of 47c3936, with only PATH, PDK_ROOT and FLOW_HOME set
and an empty home folder, ``bash .ci/run`` exited 0 in 1,271 s. No
sign-off run was repeated, since nothing that it reads changed: the
layouts are those of the record, and only the project's own checks, their
bad inputs and the documents changed.
