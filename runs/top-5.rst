======================================================
top-5: the tree of run top-4 with a faster routing stage
======================================================

Run top-5 starts from the clock tree of run top-4 and changes only the
routing stage, which now repairs hold on placement parasitics. The global
router is not told of buffers added that way, and the first attempt crashed
in legalization during the incremental global route::

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    7# dpl::Opendp::detailedPlacement(...)

That attempt had added 4,060 hold buffers in about ten minutes, against the
unfinished first pass of run top-4. The stage now legalizes and routes the
level globally again in full. The second attempt, at commit c90d676, was
running when this was recorded, so no figures of its routing, ECO or final
views are given here.
