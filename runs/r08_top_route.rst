==========================
r08 Top route, not finished
==========================

The top was taken from synthesis through global routing at commit c0183dd,
in a clean clone with the partition views of run o08 (their pins are those
of runs o06 and o09; the east edge of their obstructions lies 0.48 um
further east than o09's), with ``make LEVEL=moose_tdl THREADS=8 PARTITION_STAGE=views
route``; the partition's views were held with ``-o``. Its route stage ran
three times:

1. At commit c0183dd, 8 threads: stopped in its signal pass, since the
   trunk hold of the route was to change.
2. At commit 4fa94ba, 6 threads, with the routed trunks held as special
   wiring of their exact shapes: the trunk pass routed 200 trunk nets with
   no marker; the signal pass reached 0 markers after its seventh iteration
   and then the router stopped on signal 11 in
   ``dbITerm::setAccessPoint``, called from
   ``drt::io::Writer::updateDbAccessPoints``, as it wrote its access points
   back. The partition's ECO route crashed the same way on the same commit.
   Commit 085233c took the special-wiring hold back.
3. At commit 88fd5f8 (outline copies, and Recheck markers no longer counted
   as artefacts), 6 threads: the trunk pass routed the trunks with no
   marker, and the signal pass went from 12,984 markers through 5 to 181
   and 12 and had not settled after 42 iterations (the same stage reached 1
   marker at 8 threads in run r07). It was stopped there.
4. At commit 88fd5f8 again, 8 threads, on the views of the o09 partition
   (the top's floorplan to global route kept from the o08 views): the
   signal pass gave the same marker counts as at 6 threads iteration by
   iteration (12,984, 1,029, 875, 16, 6, 5, ..., 12, 181), with one Metal4
   spacing marker standing from the 17th iteration on and the rest Recheck
   markers, and again stalled in its 42nd iteration. The thread count is
   therefore not the cause. The partition's clock pins lay 0.04 to 0.28 um
   off the top's Metal4 tracks, and the trunks reached them with jogs; the
   last marker of run r07's route was a spacing marker of such a trunk with
   itself at u_path2's clock pin. Run r09 moves the partitions onto the
   track grid.

No database of this run goes further than the trunk session, and no figure
of it enters the README's table.
