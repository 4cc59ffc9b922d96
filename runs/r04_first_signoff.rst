==========================================
r04: First Full Sign-off
==========================================

1 Run
=====

The first whole sign-off (``make signoff``) ran on the RTL that was then in the
working tree, ahead of commit 10979e6 (26,695 cells synthesized), with the
layout flow of r03. It took about 33 minutes with four threads. Twenty-five
checks passed, and four failed: structure, crossings, drc and record.

2 Failures
==========

Two APB write-data bits are read by no register.

::

    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": pwdata[30], pwdata[31]

No register field uses bits 31 and 30, so they are listed under ``[[allow]]``
with that reason.

The crossings of the configuration and status handshakes had no entries.

::

    fail unlisted/func: 92 crossings with no [[crossing]] entry: u_cfg_sync.ack_q (clk) to u_cfg_sync.u_ack_sync.sync_q[0] (pclk), ...

The request and acknowledge registers are listed as synchronisers, and the two
holding registers (``cfg_xdata_q`` into ``pend_q``, ``status_xdata_q`` into
``status_q``) as qualified data, as section 8.5 of the specification describes.

One DRC marker was found in an XNOR2x2 cell.

::

    fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
    perpendicular to the M1 length' at (99.66, 88.16) in tnr; stock blocks have none

The router had run a net on M1 along the cell's pin and added a patch of M1
there, so M1 became wider than the cell's V0. Detailed routing now starts at
M2, as global routing does, and M1 is reached only at the pins.

The record check found no ``runs/signoff.csv`` yet.

3 Results
=========

The main figures are given in the table below.

====================  ====================
Item                  Value
====================  ====================
Setup, SS             +37.2 ps
Hold, worst corner    +7.1 ps
Power, TT             80.3 mW
IR drop, VDD and VSS  1.76% and 1.20%
Cell area             5,302 um2
====================  ====================

4 Not checked
=============

The project's own checks ran on a layout that had been rebuilt from newer RTL
while sign-off ran, so their figures belong to r05.
