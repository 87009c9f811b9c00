# clock tree, routing, fill, final views and ECO (stages after legal placement)
