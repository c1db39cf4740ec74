Early sign-off check of the constraints
=======================================

The early sign-off check ran on the repaired DEF with both modes' constraints.
The crossings and resets are all bounded, every exception has its reason
and matches paths, and no endpoint is left untimed. The sdc check fails
because the sign-off limits give no port budget for some ports that the
constraints time:

.. code-block:: text

   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   FAIL  sdc          13 of 21 items passed
         fail input_delay/func: bist_addr[0], bist_addr[1], bist_addr[2] and 141 more: no
         [[timing.port]] gives input_ns (the SDC has [0, 4] ns as written at slow_1p08V_125C);
         readout_ready: no [[timing.port]] gives input_ns (the SDC has [0, 3.2] ns ...)

================================ =========================== ===========================
Ports                            func                        shift
================================ =========================== ===========================
``bist_*`` (4.0 ns in and out)   no budget, driver or load   no budget, driver or load
``readout_ready`` (3.2 ns in)    no input budget             no budget
``scan_in``, ``scan_out``        no budget, driver or load   no budget, driver or load
all other ports                  pass                        no budget, driver or load
================================ =========================== ===========================

The locked limits hold budgets for func alone and for the sample, readout
output, register port and pass-through ports. The fix lies in the
implementation side of the sign-off configuration, which can add the
missing entries (the BIST ports at 4.0 ns with sg13g2_buf_2 and 20 fF,
``readout_ready`` at 3.2 ns, the scan ports at half their clock's period,
and every port in shift). The constraints stay as they are.

Also noted: the constraints' held-bus bound covers every path of
``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, so sign-off times those ports
by that bound alone.
