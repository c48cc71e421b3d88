# layout pictures for the documents, one set for each outline
PICTURE_SUFFIXES := _square _wide
picture_build = build/$(1)$(if $(filter _square,$(2)),,$(2))
DOC_PICTURES := $(foreach s,$(PICTURE_SUFFIXES),doc/images/xtc_top$(subst _square,,$(s))_routed.png doc/images/xtc_tile$(subst _square,,$(s))_routed.png)

.PHONY: pictures
pictures: $(DOC_PICTURES)

define picture_rules
doc/images/xtc_top$(subst _square,,$(1))_routed.png: $(call picture_build,xtc_top,$(1))/final.png
	mkdir -p doc/images
	convert $$< -resize 480x480 -colors 64 $$@

doc/images/xtc_tile$(subst _square,,$(1))_routed.png: $(call picture_build,xtc_tile,$(1))/final.png
	mkdir -p doc/images
	convert $$< -resize 360x360 -colors 64 $$@

$(call picture_build,xtc_tile,$(1))/final.png: $(call picture_build,xtc_tile,$(1))/final.def
	LEFS="" DEF=$$< PNG=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/xtc_top/image.tcl > $(call picture_build,xtc_tile,$(1))/final_image.log 2>&1
endef
$(foreach s,$(PICTURE_SUFFIXES),$(eval $(call picture_rules,$(s))))
