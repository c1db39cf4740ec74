1P SRAM view
============

After the read registers moved to the DOUT pins, the timing report still
listed a capacitance violation on every read data pin of the four 1P SRAMs,
and repair had put a buffer on each of those 256 nets:

.. code-block:: text

   Pin                                    Limit     Cap   Slack
   u_segment_mem[2].u_sram/A_DOUT[36]      0.00    0.01   -0.01 (VIOLATED)

The flow platform's copy of the 1P Liberty gives DOUT a
``max_capacitance`` of ``"6.4e-14"`` in a library whose unit is the
picofarad. The kit's own file has 0.064, and the two files differ in that
line alone. No load can meet the platform's value, so repair spent a buffer
and about 0.12 ns on each read path without meeting it. The flow now reads
both SRAMs' views from the kit, and the constraints hold the 1P DOUT pins
to 0.064 pF, so that sign-off can judge them against that limit once they
are listed as macro pins whose Liberty limit no cell meets.

=============================== ================== ==================
Figure                          Platform 1P view   Kit 1P view
=============================== ================== ==================
DOUT capacitance violations     256                0
worst SRAM read path slack      +0.557 ns          +0.681 ns
WNS after repair                +0.462 ns          +0.405 ns
worst path                      bist_rdata[23]     bist_rdata[7]
=============================== ================== ==================

The WNS moves by the placement's own spread. Both worst paths run from a
read register to a ``bist_rdata`` pin, and the record SRAM read registers
at the DOUT pins lists them.

Still open
----------

Sign-off reads the platform's 1P view, so its electrical check will flag
the 256 pins until the sign-off configuration lists them as macro pins held
to the limit in the constraints.
