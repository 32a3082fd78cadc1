Rebuild from a clean clone
==========================

A fresh clone of commit 923bea6, with an empty build folder, ran ``make final fill`` at four threads. Every stage ran again from synthesis, the four ECO rounds included, and the filled GDS was written after 12 minutes.

ECO rounds of the rebuild::

    ECO round slow_func   after the ECO: setup 0.256 tns 0.000 hold 0.042 ths 0.000
    ECO round slow_shift  after the ECO: setup 1.965 tns 0.000 hold 0.042 ths 0.000
    ECO round fast_func   after the ECO: setup 3.915 tns 0.000 hold 0.030 ths 0.000
    ECO round fast_shift  after the ECO: setup 3.915 tns 0.000 hold 0.030 ths 0.000

The results were compared with those of the working build that sign-off reads.

===========================  ================================================================
file                         comparison
===========================  ================================================================
synthesized netlist          equal, byte for byte
``6_final.v``                equal, byte for byte
``6_final.def``              equal, byte for byte
``6_final.odb``              equal, byte for byte
``6_final.gds``              same size, 2,994 bytes differ; equal digest with time stamps blanked
``6_final_filled.gds``       same size, 3,084 bytes differ; equal digest with time stamps blanked
===========================  ================================================================

The GDS digest is ``scripts/gds_digest.py``, which blanks the time stamps of the library and structure records only. Both filled files give d48e966b3e71554d over 16,733,497 records, while the file before fill gives 5149d0985cb8ff28. A truncated file fails it.

Only the layout was rebuilt, and sign-off was not run on the rebuilt files.
