# layout picture of the README, named after the run that made the layout
PICTURE_RUN ?= signoff-a0-final
PICTURE_DEF ?= $(FINAL_DEF)
PICTURE_WORK ?= build/picture
# a pattern of cell names, such as eco*, that alone are drawn beside the banks
PICTURE_ONLY ?=

.PHONY: picture
picture:
	test -s $(PICTURE_DEF)
	mkdir -p $(PICTURE_WORK)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(PICTURE_DEF)) PICTURE_DIR=$(abspath $(PICTURE_WORK)) \
		PICTURE_NAME=$(PICTURE_RUN) PICTURE_ONLY="$(PICTURE_ONLY)" PICTURES=layout openroad -no_splash -threads 2 -exit flow/picture.tcl \
		> $(PICTURE_WORK)/$(PICTURE_RUN).log 2>&1 || { tail -n 20 $(PICTURE_WORK)/$(PICTURE_RUN).log; exit 1; }
	grep '^picture:' $(PICTURE_WORK)/$(PICTURE_RUN).log
	convert $(PICTURE_WORK)/$(PICTURE_RUN)-layout.png -colors 64 -strip doc/images/$(PICTURE_RUN)-layout.png
