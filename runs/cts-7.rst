Spokes on the fixed outline (stopped at the tap balance)
========================================================

First run of the spoke distribution of the clock tree plan, on the fixed
outline (die 213.84 x 97.2 um), from a placement with the large clock gates
copied into columns of at most 130 registers and the scan chains stitched
by clock group. It was run twice on that placement, at 8 threads, and both
runs were stopped in the tap balance.

In the first, every spoke hung on one of six hubs. The far taps came last,
with the small clock gates of the response queue at 286.2 ps and a copy of
the line gate in the northeast at 286.8 ps, while the nearest register tap
read 187.5 ps and the lane registers 207 to 210 ps. The balance then tried
seven candidate cells one tap at a time, each try with a new parasitic
estimate of the whole block, and was on its eighth of 50 taps after 20
minutes. It now tries each candidate on every tap at once.

In the second, the six farthest spokes started at the root itself. The far
taps gained only 3 ps, because the root now drove six spokes, six hubs and
the east trunk, and the lane registers slowed from 208 to 235 ps, past the
222 ps that keeps the lane clock pins under 350 ps late::

    tap clock_lane_0_0      33 registers   235.1  235.4  235.7 ps
    tap clock_gates_15     456 registers   280.6  283.6  285.6 ps
    tap clock_registers_0   677 registers   185.9  189.9  193.7 ps
    latest tap mean 283.6 ps

============================  ==============  ==============
Tap means at SS (placement)   hubs only       far spokes on root
============================  ==============  ==============
lane registers                207.3 to 210.1  232.8 to 235.6
earliest other tap            187.5           189.9
latest tap                    286.8           283.6
============================  ==============  ==============

The east trunk now has a root buffer of its own beside the first, and the
spokes that start at the root are chosen by their distance with 60 um added
for a group of small clock gates and 30 um for a single gate, since those
taps reach their registers through a tree to the gates and the gate.
