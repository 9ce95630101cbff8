Runs
====

One row per run that reached a stage worth recording. Slack figures are at the slow corner in the functional mode,
after placement unless the stage says otherwise. Each record gives the tool's lines, the diagnosis and what followed.

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 10 10 10 8 12 10

   * - Run
     - Stage reached
     - WNS, ps
     - TNS, ns
     - Hold WNS, ps
     - Overflow
     - DRC
     - Area, um2
     - Record
   * - First synthesis
     - synthesis
     -
     -
     -
     -
     -
     - 44,403
     - ``synth-first.rst``
