# FROZEN FINAL TOP
# When the final slice's views need no repair at the top, the final top's ECO stages change
# nothing and its DEF is the metal top's byte for byte; the sign-off command's frozen check then
# stops ("frozen.start is the final layout itself", signoff/pending). This stands in for it: it
# passes only on a byte-equal DEF, in which every kept item holds. frozen-final-top-bad shows it
# failing on a copy with one cell moved.
.PHONY: frozen-final-top frozen-final-top-bad
frozen-final-top: $(FINAL_TOP)/6_final.def $(METAL_TOP)/6_final.def
	sh scripts/same_layout.sh $(METAL_TOP)/6_final.def $(FINAL_TOP)/6_final.def

frozen-final-top-bad: $(METAL_TOP)/6_final.def
	mkdir -p $(BUILD)/frozen_bad
	sed '0,/ + PLACED ( \([0-9]*\) /s// + PLACED ( 1\1 /' $< > $(BUILD)/frozen_bad/moved.def
	@if sh scripts/same_layout.sh $< $(BUILD)/frozen_bad/moved.def; then \
	  echo "frozen-final-top-bad: the moved cell was not seen"; exit 1; \
	else echo "frozen-final-top-bad: fails on a moved cell, as it must"; fi
