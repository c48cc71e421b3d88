# layout pictures for the documents, reduced from the flow's own
DOC_PICTURES := doc/images/xtc_top_routed.png doc/images/xtc_tile_routed.png

.PHONY: pictures
pictures: $(DOC_PICTURES)

doc/images/xtc_top_routed.png: build/xtc_top/final.png
	mkdir -p doc/images
	convert $< -resize 480x480 -colors 64 $@

build/xtc_tile/final.png: build/xtc_tile/final.def
	LEFS="" DEF=$< PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/xtc_top/image.tcl > build/xtc_tile/final_image.log 2>&1

doc/images/xtc_tile_routed.png: build/xtc_tile/final.png
	mkdir -p doc/images
	convert $< -resize 360x360 -colors 64 $@
