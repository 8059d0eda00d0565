# Timer of the flat runs across both levels. laypnr took about 20 s for one
# mode and corner with all eight slice copies, sta about 10 minutes.

FLAT_TIMER ?= /usr/local/bin/laypnr -no_splash -threads $(FLAT_THREADS) -exit
