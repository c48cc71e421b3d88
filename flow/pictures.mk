# layout pictures for the documents, reduced from the flow's own
DOC_PICTURES := doc/images/xtc_top_routed.png

.PHONY: pictures
pictures: $(DOC_PICTURES)

doc/images/xtc_top_routed.png: build/xtc_top/final.png
	mkdir -p doc/images
	convert $< -resize 480x480 -colors 64 $@
