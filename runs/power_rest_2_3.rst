Power at rest, release 2.3 layouts
==================================

Sign-off's power is taken over the flood's window of ``test=workload`` (7,260 to 10,570 ns).
``make power-rest`` runs the same power item over the whole workload, four fifths of it without
traffic, on each level's configuration with the window removed, and gives the top each partition
at the partition's own rest figure. We ran it on the build of commit ``6a6df1d``, whose layouts
are partition run 16 and top run 32, the release 2.3 layouts, at four threads (647 s)::

  figures: power_mw=79.08
  figures: power_mw=638.67

.. list-table::
   :header-rows: 1

   * - mW
     - ``irl_pipe`` flood
     - ``irl_pipe`` rest
     - ``irl_top`` flood
     - ``irl_top`` rest
   * - total
     - 79.40
     - 79.08
     - 641.25
     - 638.67
   * - SRAMs
     - 66.29
     - 66.25
     - 
     - 
   * - standard cells
     - 13.11
     - 12.83
     - 6.05 (own)
     - 6.03 (own)
   * - clock
     - 3.57
     - 3.47
     - 
     - 1.80 (own)

The partition's flood figure is sign-off's partition run of the same build (partition run 16
again), and the top's is top run 32. At rest the partition draws 0.4% less than at the flood,
since 10.6 of its 12.8 mW in standard cells are in the flops and the clock tree, which draw
nearly as much without traffic as with it. The top's own cells draw the same at rest as at the flood.
Both rest figures lie under their goals (``power_mw`` at most 81.42 mW and 657.73 mW).

Not checked
-----------

- The drop at rest was not run; the drop at the flood is sign-off's.
- The SRAMs' power is an estimate, from typical-only views.
