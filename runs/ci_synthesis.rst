CI: synthesis ran twice in one folder
=====================================

The CI run on commit ``65d89d8`` failed after 782 s with exit status 2. The cluster's synthesis stopped in the
flow's memory report, which read a half-written file::

   File "/opt/orfs/flow/scripts/mem_dump.py", line 112, in <module>
     json_data = json.load(file)
   json.decoder.JSONDecodeError: Expecting value: line 74813 column 25 (char 2549715)
   make[2]: *** [Makefile:268: do-yosys] Error 1
   make[1]: *** [Makefile:279: .../results/asap7/cluster/base/1_2_yosys.sdc] Error 2

The same log shows a second Yosys run of the cluster in the same results folder, which went on to the end and
wrote ``1_synth.sdc``. The flow's Makefile names ``1_2_yosys.v`` and ``1_2_yosys.sdc`` as two targets of one
ordinary rule, and the flow's ``synth`` target needs both. Under ``make -j3`` the sub-make built both targets at
once, so two Yosys runs wrote ``mem.json`` in the same folder and one read the other's file while it was being
written. Without ``-j`` the two runs follow each other, because make has already recorded the SDC as missing when
the first run creates it.

Every earlier build did the same. The CI trial of ``771e2af`` synthesized the engine twice in a row and the cluster
twice at once, and the release run of ``d8630b5`` synthesized the engine twice at once and the cluster twice in a
row. The race only decides which run reads ``mem.json`` while the other writes it, so those runs passed.

Fix
---

Commit ``42024a8`` has the synthesis rule in ``flow/flow.mk`` build ``1_2_yosys.v`` in a make call of its own
before it calls ``synth``. The second call finds both files up to date.

.. list-table::
   :header-rows: 1

   * - Measure
     - Before (CI trial of ``771e2af``)
     - After (CI trial of ``42024a8``)
   * - Yosys runs of ``synth.tcl`` a level
     - 2
     - 1
   * - CI trial, clean clone, empty HOME
     - pass, 842 s, idle machine
     - pass, 934 s, beside a release run and a mutant draw

The engine's netlist from the new rule (``make -j3 synth-engine`` in a scratch copy) equals the netlist of the
release run of ``d8630b5`` once the checkout path is taken out of both. The release run of ``bd2aaf1``, whose flow is that
of ``42024a8``, synthesized each level once, and its final netlists of both levels equal those of the release run of
``d8630b5`` (``runs/release.rst``). The synthesis netlist of the cluster from before the fix was lost with its
machine, so it was compared only through the final netlist.
