# release 2.0's layout stages, run in its own build folder
R2_LAYOUT = RESULTS_DIR=$(CURDIR)/$(R2_BUILD) NUM_CORES=$(THREADS) laypnr -no_splash -threads $(THREADS) -exit
