.. ----------------------------------------------------------------------------
.. bringup.rst  Host library, co-simulation and driver bring-up
.. ----------------------------------------------------------------------------

==============================
Barbet Driver Bring-up Guide
==============================

.. sectnum::

Co-simulation socket
====================

The co-simulation runs the FPGA top in Verilator with the testbench's SDRAM
parts and RGMII peers, and a USB FIFO device model between the usb pins and
a Unix stream socket. The library's socket transport is its only client. The
device model advances simulated time only while it serves a READ or a WAIT
message, so simulated time stands still while the host computes, and every
wait that the protocol counts in core cycles is served in simulated time.
A core cycle is 20 ns of simulated time.

Every field on the socket is a little-endian 32-bit word. A message is a
header word, with the kind in bits 31:24 and the number of payload words n
in bits 23:0, followed by its n payload words. A 64-bit value is sent as two
words, low word first. The messages from the library are given in the
following table.

====  =======  ==========================  ==================================================  ==============================
Kind  Name     Payload                     Action of the device model                          Reply
====  =======  ==========================  ==================================================  ==============================
1     WRITE    host words                  appends the words to the queue that the FPGA reads  none
2     READ     count, timeout (64 bits)    runs until count words from the FPGA are held, or   kind 2, the words, at most
                                           until timeout core cycles have passed               count
3     WAIT     cycles (64 bits)            runs for cycles core cycles                         kind 3, no payload
4     TIME     none                        none                                                kind 4, below
5     STALL    receive %, transmit %       sets the share of usb_clk cycles in which the       none
                                           device holds usb_rxf_n or usb_txe_n high
6     CLOSE    none                        ends the simulation after the reply                 kind 6, no payload
====  =======  ==========================  ==================================================  ==============================

A READ takes the words from the front of the queue of words that the device
has taken from the FPGA, and a word that it does not take stays queued for
the next READ. The words of a WRITE are presented to the FPGA in order, and
words written after a WAIT are appended only once its reply is sent. The TIME
reply carries, in 64-bit values, the simulated time in picoseconds, the words
taken by the FPGA, the words taken from the FPGA and the wall time of the
simulation in microseconds. A message of an unknown kind closes the
connection, and the model reports it and exits with an error.
