# layout pictures for the documents, reduced from the flow's own
DOC_PICTURES := doc/images/xtc_top_placed.png

.PHONY: pictures
pictures: $(DOC_PICTURES)

doc/images/xtc_top_placed.png: $(TOP_PLACE)
	mkdir -p doc/images
	convert $(TOP_BUILD)/placed.png -resize 480x480 -colors 64 $@
