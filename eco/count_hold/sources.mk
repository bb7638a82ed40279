ECO_HOME := eco/count_hold
ECO_BUILD := build/eco/count_hold
ECO_SOURCE := $(ECO_BUILD)/src
$(ECO_SOURCE)/ready:
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp -r rtl $(ECO_SOURCE)/ && patch -d $(ECO_SOURCE) -p1 --fuzz=0 < eco/count_hold/rtl.patch && touch $@
check-release-1-2:
	sha256sum --check runs/release_1_2.sha256
