Runs n1 to n3: one flop for each register of the RTL
=====================================================

Sign-off's ``rtl`` check failed on run r3's placement with 615 of 7,906 registers' next states not
matched to the RTL (RTL 2502560, so the layout's age was not the cause, as it was for r2). Its
``points.txt`` sorted the misses into 34 that differed, 581 left unmatched and 200 undecided, and
listed 313 registers without a partner: 212 of the RTL and 101 of the netlist.

Cause
-----

Two things in synthesis took the registers' names and numbers away from the RTL's:

- The result queue ``u_result.entry`` is an unpacked array of eight 33-bit entries. ``read_slang``
  gives it as a memory, and the memory passes merged its reads at constant indexes into two words
  of 132 bits, so the flops were named ``entry[0][0..131]`` and ``entry[1][0..131]``. The netlist's
  ``entry[1][0]`` is element 4, bit 0, and the check paired it with the RTL's element 1, bit 0:
  those are the 34 that differed.
- The optimizer merged equal registers and replaced registers of constant value by their constant:
  113 registers of the RTL had no flop at all, as ``u_search.rows_first[34]``,
  ``u_fft_control.write_address`` (16 bits), ``read_address`` (16 bits) and
  ``u_fly0.digits_im_negated`` (16 bits). The registers that read them could not be matched.

Each trial below is synthesis and floorplan (``make floorplan``, 1.5 minutes) in a scratch build of
the current RTL, then ``signoff run signoff/bsd.toml --only rtl -D stage=floorplan``: the
floorplan database holds the synthesized netlist with scan flops swapped in but not stitched, and
the check compares with ``scan_en`` and ``test_mode`` held at 0.

.. list-table::
   :header-rows: 1

   * - run
     - synthesis
     - cells
     - flops
     - rtl check (about 4 minutes each)
   * - n1
     - arrays with a write port mapped to registers by element before the memory passes
       (``memory_collect``, ``memory_map``)
     - 56,486
     - 7,984
     - 550 of 8,005 registers differ; 113 of the RTL and 2 of the netlist without a partner;
       ``u_result.entry`` is matched
   * - n2
     - n1, and every flop kept (``keep``) from elaboration to mapping
     - 57,292
     - 8,319
     - all items pass; 140 of 24,873 compare points rest on 20,000 random cycles
   * - n3
     - n2, and the keep taken off after mapping, so that flops driving nothing are removed
     - 56,773
     - 8,071
     - all items pass; 139 of 24,834 compare points rest on random cycles (u_corr partial sums
       among them); synth_cells 56,765

n3 is ``flow/synth.tcl`` from commit a33a0ce on. The 87 flops that n3 keeps over n1 are the merged
and constant registers; the 248 that n2 kept over n3 drove nothing, as the unused top bits of the
ring's port 1 read data. The check's only remaining miss in n2 and n3 was the pending row on
``rtl``, which was then removed.

Not run: the check on a routed layout of n3 (that is run r5), and the structure check on these
floorplans, where the unstitched scan ports fail it as expected (10 constant outputs, 10 unread
inputs in n3).
