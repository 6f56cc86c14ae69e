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
simulation in microseconds, counted from the start of the simulation. A
message of an unknown kind closes the connection, and the model reports it
and exits with an error. A message with the wrong number of payload words, a
STALL share above 100 and a connection that ends without CLOSE are treated
in the same way.

The model applies the testbench's board reset before it accepts the
connection. btn_rst_n is held low for 2 us, and 1 us after its release the
model reads SHELL_STATUS through the bridge every 2 us until both PLLs are
locked and both SDRAM channels are up. The first host word therefore meets a
ready shell, about 6 us into simulated time, which the TIME reply includes.
The words of these reads are not counted in the TIME reply. The socket
listens from the start, so a client can connect at once and its messages
wait until the start-up has finished. Note that the subsystem's register
files clear their 512 entries after the core reset, so the first access to
a subsystem register is answered only about 23 us into simulated time. The
SDRAM parts hold 64 MB each, so all 128 MB of DRAM is backed.

``make cosim`` builds the co-simulation as ``build/cosim/obj/cosim_top``,
which takes the socket path as ``+socket=PATH``. On CLOSE, or when it ends
otherwise, it prints the simulated time, the wall time with and without the
time spent waiting for the host, their ratio and the words taken each way,
and it exits with an error after any handshake error at the pins or any
error of the SDRAM parts or RGMII peers.
