Testbench, coverage and mutants on the RTL
==========================================

The sign-off checks of the RTL ran in a clean clone of commit c08ba2a with
``make ci``, which calls ``signoff run signoff/scid.toml --only
lock,design,bench,coverage,mutants``. ``LIST_SIZE`` is 6.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - design
     - PASS, 14 of 14
     -
   * - bench
     - PASS, 16 of 16, 11 runs
     - ``decode_interval_cycles`` 2,380 (at most 2,700),
       ``redecode_latency_cycles`` 1,932 (at most 2,800), 8.9 s of runs
   * - coverage
     - PASS, 3 of 3
     - 99.3% of lines, 98.9% of branches
   * - mutants
     - OPEN, 1 of 2
     - 22 of 30 caught over all modules (26 needed), 15 of 20 in control
       logic (14 needed)

The decode interval of the sustained workload is set by the front end: the
ingest of an E = 8,192 codeword takes about 1,918 cycles, the tracker
decision about 31 and a combine pass with an RV difference 415, while the
decoder needs about 1,505 cycles for N = 1,024 and K = 88. The first bench
run on the integrated RTL, before the decoder's steps overlapped, gave an
interval of 4,185 and a latency of 4,612 cycles.

The surviving mutants of the run over all modules are listed below, with the
place that each changes. Each one gets a better test.

::

   rtl/scid_pkg.sv:84       subblock_inverse, constant bit 3 of the pattern compare
   rtl/scid_frozen.sv:76    e_near, constant bit 2 of the E limit of n1
   rtl/scid_combiner.sv:338 list_position[160] stuck at 0 in the parity of a CRC position
   rtl/scid_soft_buffer_ram.sv:23  enable of soft buffer 6 stuck at 1
   rtl/scid_output.sv:116   result_status[0] stuck at 1 when a path passed
   rtl/scid_scl_path.sv:247 stage4[112] of path 5 stuck at 0
   rtl/scid_pkg.sv:85       subblock_inverse, result bit 3 stuck at 1
   rtl/scid_pkg.sv:20       ceil_log2, constant bit 2 inverted
