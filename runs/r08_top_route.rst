==========================
r08 Top route, not finished
==========================

The top was taken from synthesis through global routing at commit c0183dd,
in a clean clone with the partition views of run o08 (their LEF is that of
runs o06 and o09), with ``make LEVEL=moose_tdl THREADS=8 PARTITION_STAGE=views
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
   marker at 8 threads in run r07). It was stopped there for lack of time
   in the session; its cause is not known.

No database of this run goes further than global routing, and no figure of
it enters the README's table.
