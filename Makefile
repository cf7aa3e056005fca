# Mossbunker-CABAC

.PHONY: all ci signoff
all: ci

-include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include flow/flow.mk
-include signoff/signoff.mk
