# ==============================================================================
# pictures.mk: unit and clock pictures of both levels
# ==============================================================================

TILE_PICTURE_DEF := $(TILE_RESULTS)/6_final.def
TOP_PICTURE_DEF  := $(TOP_RESULTS)/6_final.def
TILE_PICTURE_LEF := $(TILE_VIEWS)/vce_tile.lef

.PHONY: pictures-units
pictures-units: $(IMAGE_DIR)/vce_tile_units.png $(IMAGE_DIR)/vce_tile_clock.png \
                $(IMAGE_DIR)/vce_top_units.png $(IMAGE_DIR)/vce_top_clock.png

# ------------------------------------------------------------------------------
# vce_tile
# ------------------------------------------------------------------------------
$(IMAGE_DIR)/vce_tile_units.png $(IMAGE_DIR)/vce_tile_clock.png: \
  $(IMAGE_DIR)/vce_tile_%.png: $(TILE)/final.done $(FLOW_DIR)/scripts/picture_%.tcl
	@mkdir -p $(IMAGE_DIR) $(TILE)
	@echo "vce_tile: $* picture"
	@PICTURE_DEF=$(TILE_PICTURE_DEF) PICTURE_FILE=$@ PICTURE_WIDTH=1200 KIT_DIR=$(KIT_DIR) \
	  PICTURE_LEFS="" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/scripts/picture_$*.tcl > $(TILE)/picture_$*.log 2>&1 \
	  || (tail -5 $(TILE)/picture_$*.log; false)
	@grep -E '^(unit|clock) ' $(TILE)/picture_$*.log

# ------------------------------------------------------------------------------
# vce_top
# ------------------------------------------------------------------------------
$(IMAGE_DIR)/vce_top_units.png $(IMAGE_DIR)/vce_top_clock.png: \
  $(IMAGE_DIR)/vce_top_%.png: $(TOP)/final.done $(FLOW_DIR)/scripts/picture_%.tcl
	@mkdir -p $(IMAGE_DIR) $(TOP)
	@echo "vce_top: $* picture"
	@PICTURE_DEF=$(TOP_PICTURE_DEF) PICTURE_FILE=$@ PICTURE_WIDTH=2400 KIT_DIR=$(KIT_DIR) \
	  PICTURE_LEFS="$(TILE_PICTURE_LEF)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/scripts/picture_$*.tcl > $(TOP)/picture_$*.log 2>&1 \
	  || (tail -5 $(TOP)/picture_$*.log; false)
	@grep -E '^(unit|clock) ' $(TOP)/picture_$*.log
